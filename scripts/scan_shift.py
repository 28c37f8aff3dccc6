#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^INV")
CLOCKS = {"clk": 0, "axi_clk": 1}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name: (direction, width or None)
        self.widths = {}
        self.instances = []  # (cell, name, {pin bit: net})
        self.aliases = {}  # driving net: [driven nets]
        self.assigned = {}  # driven net: driving net
        self.inputs = set()
        self.loads = {}
        self.drivers = {}

    def port_bits(self, direction, prefix=None):
        bits = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction or prefix not in (None, name):
                continue
            bits += [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        return bits


# NETLIST READER
# Names are kept as the netlist writes them, so a bus bit and an escaped name with brackets
# are the same net, as they are in the database.
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    current = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield current
            current = []
        elif token == ("name", "endmodule"):
            if current:
                raise NetlistError("endmodule inside a statement")
            yield [token]
        else:
            current.append(token)
    if current:
        raise NetlistError("netlist ends inside a statement")


def read_reference(items, position, widths):
    kind, value = items[position]
    if kind == "const":
        width, digits = value.split("'")
        bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()]))[2:]
        bits = bits.zfill(int(width))[-int(width):]
        return [f"1'b{bit}" for bit in bits], position + 1
    if kind != "name":
        raise NetlistError(f"unexpected {value} in a connection")
    if position + 3 < len(items) and items[position + 1] == ("symbol", "[") and items[position + 3] == ("symbol", "]"):
        return [f"{value}[{items[position + 2][1]}]"], position + 4
    width = widths.get(value)
    if width:
        return [f"{value}[{bit}]" for bit in reversed(range(width))], position + 1
    return [value], position + 1


def read_expression(items, position, widths):
    if items[position] == ("symbol", "{"):
        nets = []
        position += 1
        while items[position] != ("symbol", "}"):
            if items[position] == ("symbol", ","):
                position += 1
                continue
            part, position = read_reference(items, position, widths)
            nets += part
        return nets, position + 1
    return read_reference(items, position, widths)


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    modules = {}
    module = None
    for items in statements(text):
        if not items:
            continue
        head = items[0][1]
        if head == "endmodule":
            module = None
            continue
        if head == "module":
            module = Module(items[1][1])
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"statement outside a module: {head}")
        if head in ("input", "output", "inout", "wire"):
            width = None
            names = items[1:]
            if names and names[0] == ("symbol", "["):
                width = abs(int(names[1][1]) - int(names[3][1])) + 1
                names = names[5:]
            for kind, name in names:
                if kind != "name":
                    continue
                if width:
                    module.widths[name] = width
                if head != "wire":
                    module.ports[name] = (head, width)
            continue
        if head == "assign":
            equals = items.index(("symbol", "="))
            left, _ = read_expression(items, 1, module.widths)
            right, _ = read_expression(items, equals + 1, module.widths)
            for driven, driver in zip(left, right):
                module.aliases.setdefault(driver, []).append(driven)
            continue
        cell, name = head, items[1][1]
        pins = {}
        position = 3
        while position < len(items) - 1:
            if items[position] == ("symbol", ","):
                position += 1
                continue
            if items[position] != ("symbol", "."):
                raise NetlistError(f"cannot read the connections of {name}")
            pin = items[position + 1][1]
            if items[position + 3] == ("symbol", ")"):
                position += 4
                continue
            nets, position = read_expression(items, position + 3, module.widths)
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        module.instances.append((cell, name, pins))
    return modules


# CELL DIRECTIONS
def cell_directions(model_text):
    directions = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", model_text, re.S):
        name, header, body = match.groups()
        pins = {}
        for direction, names in re.findall(r"\b(input|output)\s+(?:reg\s+)?([^;]*);", body):
            for pin in re.split(r"\s*,\s*", names.strip()):
                pins[pin] = direction
        # ANSI headers, as in the macro models
        for direction, width, pin in re.findall(
                r"\b(input|output)\s+(?:logic\s+)?(?:\[(\d+):0\]\s*)?(\w+)", header):
            if width:
                for bit in range(int(width) + 1):
                    pins[f"{pin}[{bit}]"] = direction
            else:
                pins[pin] = direction
        directions[name] = pins
    return directions


def module_directions(module):
    pins = {}
    for name, (direction, width) in module.ports.items():
        for bit in ([f"{name}[{index}]" for index in range(width)] if width else [name]):
            pins[bit] = direction
    return pins


def connect(module, directions):
    module.inputs = set(module.port_bits("input"))
    for source, targets in module.aliases.items():
        for target in targets:
            module.assigned[target] = source
    for index, (cell, name, pins) in enumerate(module.instances):
        pin_directions = directions.get(cell)
        if pin_directions is None:
            raise NetlistError(f"no model of {cell} ({name})")
        for pin, net in pins.items():
            direction = pin_directions.get(pin)
            if direction is None:
                raise NetlistError(f"{cell} has no pin {pin} ({name})")
            if direction == "output":
                module.drivers[net] = (index, pin)
            else:
                module.loads.setdefault(net, []).append((index, pin))


# CHAIN TRACING
# A chain is followed forward through buffers and assignments only. Each hop must reach exactly
# one scan input, partition scan input or scan output port.
def next_hops(module, net):
    stack = [net]
    seen = set()
    hops = []
    outputs = set(module.port_bits("output", "scan_out"))
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            hops.append(("port", current))
        for index, pin in module.loads.get(current, []):
            cell, _, pins = module.instances[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                hops.append(("flop", index))
            elif cell == "pue_carrier" and pin.startswith("scan_in["):
                hops.append(("partition", index, pin))
            elif BUFFER.match(cell) and pin == "A":
                stack.append(pins["Y"])
        stack += module.aliases.get(current, [])
    return hops


# Clock and enable sources are followed backward through buffers, inverters and clock gates.
# A source seen through an odd number of inverters is named with a tilde.
def source_port(module, net):
    inverted = False
    for _ in range(1000):
        if net in module.inputs:
            return "~" + net if inverted else net
        driver = module.drivers.get(net)
        if driver is None:
            if net not in module.assigned:
                return None
            net = module.assigned[net]
            continue
        cell, _, pins = module.instances[driver[0]]
        if CLOCK_GATE.match(cell):
            net = pins["CLK"]
        elif BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return None
    return None


def trace_chains(module, partition_chains):
    chains = {}
    for port in module.port_bits("input", "scan_in"):
        number = int(port.split("[")[1].rstrip("]"))
        flops = []
        length = 0
        clocks = set()
        net = port
        visited = set()
        while True:
            hops = next_hops(module, net)
            if len(hops) != 1:
                described = ", ".join(str(hop[1]) if hop[0] == "port" else module.instances[hop[1]][1]
                                      for hop in hops) or "nothing"
                raise NetlistError(f"chain {number}: net {net} reaches {described}")
            hop = hops[0]
            if hop[0] == "port":
                if hop[1] != f"scan_out[{number}]":
                    raise NetlistError(f"chain {number} ends on {hop[1]}")
                break
            index = hop[1]
            if index in visited:
                raise NetlistError(f"chain {number} loops at {module.instances[index][1]}")
            visited.add(index)
            cell, name, pins = module.instances[index]
            if hop[0] == "flop":
                flops.append(name)
                length += 1
                clocks.add(source_port(module, pins["CLK"]))
                net = pins["QN"]
                continue
            inner = int(hop[2].split("[")[1].rstrip("]"))
            if partition_chains is None or inner not in partition_chains:
                raise NetlistError(f"chain {number} enters {name} on {hop[2]}, and no partition chain is known")
            inner_chain = partition_chains[inner]
            for clock in inner_chain["clocks"]:
                if clock not in pins:
                    raise NetlistError(f"partition chain {inner} is clocked by {clock}, not a pin of {name}")
                clocks.add(source_port(module, pins[clock]))
            flops.append(f"{name}/chain{inner}")
            length += inner_chain["length"]
            net = pins[f"scan_out[{inner}]"]
        chains[number] = {"length": length, "clocks": clocks, "flops": flops}
    return chains


def check_enables(module, label):
    problems = []
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell) or cell == "pue_carrier":
            pin = "scan_en" if cell == "pue_carrier" else "SE"
            source = source_port(module, pins.get(pin, ""))
            if source != "scan_en":
                problems.append(f"{label}: {name} {pin} comes from {source}")
    return problems


# REPORTS
def read_report(path):
    chains = {}
    off_chain = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "chain":
                chains[int(fields[1])] = {"clock": fields[3], "length": int(fields[5])}
            elif len(fields) == 2 and fields[0] == "off_chain":
                off_chain.append(fields[1])
            elif fields:
                raise NetlistError(f"{path}: cannot read '{line.strip()}'")
    return chains, off_chain


# CHECKS AGAINST THE REPORTS
# A chain that passes through a partition is the partition's chain plus the top's own flops,
# which the top report lists under the same number if there are any.
def expected_chains(chains, report, partition_report, partition_report_path):
    expected = {}
    problems = []
    for number in chains:
        length = 0
        clock = None
        if number in report:
            length += report[number]["length"]
            clock = report[number]["clock"]
        for hop in chains[number]["flops"]:
            if "/chain" not in hop:
                continue
            inner = int(hop.split("/chain")[1])
            if inner not in partition_report:
                problems.append(f"chain {number}: partition chain {inner} is not in {partition_report_path}")
                continue
            length += partition_report[inner]["length"]
            clock = clock or partition_report[inner]["clock"]
        if clock is None:
            problems.append(f"chain {number} is in no report")
        elif clock not in CLOCKS:
            problems.append(f"chain {number} is on clock {clock}, which the bench does not drive")
        else:
            expected[number] = {"length": length, "clock": clock}
    for number in sorted(set(report) - set(chains)):
        problems.append(f"chain {number} of the report has no scan_in port")
    return expected, problems


def check_flops(design, chains, off_chain):
    problems = []
    flops = {name: cell for cell, name, _ in design.instances}
    on_chains = sum(1 for chain in chains.values() for hop in chain["flops"] if "/chain" not in hop)
    scan_cells = sum(1 for cell in flops.values() if SCAN_FLOP.match(cell))
    if on_chains != scan_cells:
        problems.append(f"{scan_cells} scan flops, {on_chains} of them on chains")
    for name in off_chain:
        if name not in flops:
            problems.append(f"off-chain flop {name} is not in the netlist")
        elif SCAN_FLOP.match(flops[name]):
            problems.append(f"off-chain flop {name} is a scan flop")
    unscanned = sorted(name for name, cell in flops.items() if REGISTER.match(cell) and not SCAN_FLOP.match(cell))
    print(f"scan-sim: {scan_cells} scan flops on {len(chains)} chains, {len(unscanned)} flops off the chains"
          + "".join(f"\n    off chain {name} {flops[name]}" for name in unscanned))
    return problems


# Each chain's order goes to chains.rpt, one flop a line, for finding a break.
def compare_chains(chains, expected, build_dir):
    problems = []
    with open(os.path.join(build_dir, "chains.rpt"), "w") as file:
        for number in sorted(chains):
            chain = chains[number]
            clocks = sorted(str(clock) for clock in chain["clocks"])
            reported = expected.get(number, {"length": None, "clock": None})
            status = "agrees"
            if chain["length"] != reported["length"] or clocks != [reported["clock"]]:
                status = "DIFFERS"
                problems.append(f"chain {number}: netlist {chain['length']} on {clocks}, "
                                f"report {reported['length']} on {reported['clock']}")
            ends = f"first {chain['flops'][0]} last {chain['flops'][-1]}" if chain["flops"] else "empty"
            summary = f"chain {number} clock {','.join(clocks)} length {chain['length']} " \
                      f"report {reported['length']} {status}, {ends}"
            print(summary)
            file.write(summary + "\n")
            for depth, flop in enumerate(chain["flops"], 1):
                file.write(f"    {depth} {flop}\n")
    return problems


# BENCH SETTINGS
# Lengths and clocks come from the reports, once they are known to agree with the netlist.
def write_settings(expected, ports, path):
    numbers = sorted(expected)
    with open(path, "w") as file:
        file.write(f"localparam int SCAN_PORTS = {ports};\n")
        file.write(f"localparam int CHAINS = {len(numbers)};\n")
        file.write(f"localparam int MAX_LENGTH = {max(expected[number]['length'] for number in numbers)};\n")
        file.write("localparam int CHAIN_PORT [CHAINS] = '{" + ", ".join(map(str, numbers)) + "};\n")
        file.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                   + ", ".join(str(expected[number]["length"]) for number in numbers) + "};\n")
        file.write("localparam int CHAIN_CLOCK [CHAINS] = '{"
                   + ", ".join(str(CLOCKS[expected[number]["clock"]]) for number in numbers) + "};\n")


# CELL MODELS
# The kit ships RVT models only. The L and SL cells are the same functions, so their models
# are the RVT modules under the flavor's name.
# The kit's flops are UDP tables without delay, which Verilator evaluates as soon as the clock
# rises. A flop behind a clock gate then captures what an ungated flop launched on the same
# edge, and a chain comes out short (17 stages of chain 0 of the placed partition). Edge
# flops are therefore written as nonblocking processes of the kit's function. With
# kit_registers the kit's models are kept and given a clock-to-Q delay instead, which is
# correct too but several times slower.
EDGE_REGISTERS = {
    "SDFH": ("posedge", "QN", "~(SE ? SI : D)"),
    "SDFL": ("negedge", "QN", "~(SE ? SI : D)"),
    "DFFHQN": ("posedge", "QN", "~D"),
    "DFFLQN": ("negedge", "QN", "~D"),
    "DFFHQ": ("posedge", "Q", "D"),
    "DFFLQ": ("negedge", "Q", "D"),
}
EDGE_REGISTER = re.compile(r"^(SDFH|SDFL|DFFHQN|DFFLQN|DFFHQ|DFFLQ)x\d")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_TO_Q = "0.05"


def edge_register(cell, body):
    edge, output, function = EDGE_REGISTERS[EDGE_REGISTER.match(cell).group(1)]
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body).group(1)
    inputs = [pin.strip() for pin in header.split(",") if pin.strip() != output]
    return (f"module {cell} ({header});\n\toutput reg {output};\n\tinput {', '.join(inputs)};\n\n"
            f"\talways @({edge} CLK) {output} <= {function};\nendmodule")


def write_cell_models(cells, platform, path, kit_registers):
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise NetlistError("no RVT cell models in the platform")
    text = "".join(open(source).read() + "\n" for source in sources)
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    bodies = {}
    for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
        bodies.setdefault(match.group(1), match.group(0))
    missing = []
    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n\n")
        for primitive in primitives.values():
            file.write(primitive + "\n\n")
        for cell in sorted(cells):
            match = CELL_NAME.match(cell)
            if not match or match.group(1) not in bodies:
                missing.append(cell)
                continue
            body = bodies[match.group(1)].replace(f"{match.group(1)}_ASAP7_75t_R", cell, 1)
            if kit_registers and REGISTER.match(cell):
                body, count = re.subn(r"\bbuf \((QN?),", rf"buf #({CLOCK_TO_Q}) (\1,", body)
                if count != 1:
                    raise NetlistError(f"cannot find the output of {cell}")
            elif EDGE_REGISTER.match(cell):
                body = edge_register(cell, body)
            file.write(f"`celldefine\n{body}\n`endcelldefine\n\n")
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    return cell_directions(open(path).read())


# BROKEN COPY
# The two flops in the middle of the first two chains of the netlist's own flops exchange their
# scan inputs. Both stay at the same depth, so only a bench that keeps each chain's data apart
# can notice.
def write_broken(path, module, chains, out_path):
    numbers = [number for number in sorted(chains)
               if chains[number]["flops"] and not any("/chain" in hop for hop in chains[number]["flops"])][:2]
    if len(numbers) < 2:
        raise NetlistError("fewer than two chains of the netlist's own flops to break")
    first, second = (chains[number] for number in numbers)
    depth = min(len(first["flops"]), len(second["flops"])) // 2
    names = [first["flops"][depth], second["flops"][depth]]
    instances = {name: pins for _, name, pins in module.instances}
    scan_inputs = [instances[name]["SI"] for name in names]
    with open(path) as file:
        text = file.read()
    for name, new_input in zip(names, reversed(scan_inputs)):
        escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
        start = text.find(f" {escaped} (")
        if start < 0 or text.find(f" {escaped} (", start + 1) >= 0:
            raise NetlistError(f"cannot find {name} once in {path}")
        end = text.index(";", start)
        statement = text[start:end]
        replaced, count = re.subn(r"\.SI\((.*?)\)", lambda _: f".SI({reference(new_input)})", statement)
        if count != 1:
            raise NetlistError(f"{name} has {count} SI connections")
        text = text[:start] + replaced + text[end:]
    with open(out_path, "w") as file:
        file.write(text)
    return f"chain {numbers[0]} flop {names[0]} and chain {numbers[1]} flop {names[1]} " \
           f"(depth {depth + 1}) exchange their scan inputs"


def reference(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


# SIMULATION
def run(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {timeout} s\n")
            status = "timeout"
    return status, time.time() - start


# The good and the broken bench are built side by side, each on half of the jobs, since most of
# Verilator's time goes to conversion on a single thread.
def build_benches(args, netlists, cells_path, define):
    jobs = str(max(1, args.jobs // len(netlists)))
    builds = {}
    for name, netlist_files in netlists.items():
        object_dir = os.path.join(args.build_dir, f"obj_{name}")
        shutil.rmtree(object_dir, ignore_errors=True)
        command = [args.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                   "-j", jobs, "--top-module", "scan_shift_tb", "-Mdir", object_dir,
                   "-o", "Vscan_shift", f"-I{args.build_dir}", "-MAKEFLAGS", "OPT_FAST=-O0",
                   "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
        command += [f"+define+{define}"] if define else []
        command += [cells_path] + args.macro_models + netlist_files + [args.bench]
        log = open(os.path.join(args.build_dir, f"build_{name}.log"), "w")
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        builds[name] = (process, log, object_dir)
    start = time.time()
    binaries = {}
    for name, (process, log, object_dir) in builds.items():
        try:
            status = process.wait(timeout=max(1, args.build_timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
        log.close()
        if status == 0:
            print(f"scan-sim: built the {name} bench in {time.time() - start:.0f} s")
            binaries[name] = os.path.join(object_dir, "Vscan_shift")
        else:
            print(f"scan-sim: the {name} bench did not build ({status}), log {args.build_dir}/build_{name}.log")
            binaries[name] = None
    return binaries


def run_bench(args, name, binary):
    log_path = os.path.join(args.build_dir, f"sim_{name}.log")
    status, seconds = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                          log_path, args.run_timeout)
    with open(log_path) as file:
        lines = file.read().splitlines()
    summary = [line for line in lines if re.match(r"^(chain \d+ |scan shift)", line)]
    return status, seconds, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["pue_carrier", "iora_pue"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-report")
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--macro-models", nargs="*", default=sorted(glob.glob("rtl/macros/*.sv")))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kit-registers", action="store_true")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    top = args.level == "iora_pue"
    inputs = [args.netlist, args.report, args.bench] + args.macro_models
    if top:
        if not args.partition_netlist or not args.partition_report:
            print("scan-sim: the top needs the partition netlist and report")
            return 1
        inputs += [args.partition_netlist, args.partition_report]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"scan-sim: missing {', '.join(missing)}")
        return 1
    os.makedirs(args.build_dir, exist_ok=True)

    try:
        # NETLISTS AND MODELS
        netlists = [args.netlist] + ([args.partition_netlist] if top else [])
        modules = {}
        for path in netlists:
            modules.update(read_netlist(path))
        if args.level not in modules or (top and "pue_carrier" not in modules):
            raise NetlistError(f"the netlists do not define {args.level}" + (" and pue_carrier" if top else ""))
        cells = {cell for module in modules.values() for cell, _, _ in module.instances
                 if cell not in modules and CELL_NAME.match(cell)}
        cells_path = os.path.join(args.build_dir, "cells.v")
        directions = write_cell_models(cells, args.platform, cells_path, args.kit_registers)
        directions.update(cell_directions("\n".join(open(path).read() for path in args.macro_models)))
        for module in modules.values():
            directions[module.name] = module_directions(module)
        for module in modules.values():
            connect(module, directions)

        # CHAINS
        problems = []
        partition_chains = None
        partition_report = {}
        if top:
            partition_chains = trace_chains(modules["pue_carrier"], None)
            partition_report, _ = read_report(args.partition_report)
            problems += check_enables(modules["pue_carrier"], "pue_carrier")
        design = modules[args.level]
        chains = trace_chains(design, partition_chains)
        report, off_chain = read_report(args.report)
        problems += check_enables(design, args.level)

        expected, found = expected_chains(chains, report, partition_report, args.partition_report)
        problems += found
        problems += check_flops(design, chains, off_chain)
        problems += compare_chains(chains, expected, args.build_dir)
        if problems:
            for problem in problems:
                print(f"scan-sim: {problem}")
            raise NetlistError("the netlist does not agree with the chain report")
        write_settings(expected, len(chains), os.path.join(args.build_dir, "scan_chains.svh"))

        # BROKEN COPY
        broken_path = os.path.join(args.build_dir, "broken.v")
        broken = write_broken(args.netlist, design, chains, broken_path)
        print(f"scan-sim: broken copy, {broken}")
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan-sim: FAIL, {type(error).__name__}: {error}")
        return 1

    # SIMULATION
    define = "SCAN_TOP" if top else None
    partition = [args.partition_netlist] if top else []
    binaries = build_benches(args, {"good": [args.netlist] + partition, "broken": [broken_path] + partition},
                             cells_path, define)
    results = {}
    for name, binary in binaries.items():
        if binary is None:
            continue
        status, seconds, summary = run_bench(args, name, binary)
        print(f"scan-sim: {name} netlist, exit {status} after {seconds:.1f} s")
        for line in summary:
            print(f"    {line}")
        results[name] = (status, summary)

    good = results.get("good")
    good_passed = good is not None and good[0] == 0 and any(line.startswith("scan shift PASS") for line in good[1])
    bad = results.get("broken")
    broken_failed = bad is not None and bad[0] not in (0, "timeout") and \
        any(line.startswith("scan shift FAIL") for line in bad[1])
    print(f"scan-sim: {args.level} {'PASS' if good_passed else 'FAIL'}, broken copy "
          f"{'failed as it must' if broken_failed else 'did NOT fail'}")
    return 0 if good_passed and broken_failed else 1


if __name__ == "__main__":
    sys.exit(main())

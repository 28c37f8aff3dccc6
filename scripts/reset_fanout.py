import argparse
import collections
import re
import sys

KIT_CELL = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
BLACK_BOXES = ("fakeram7_128x64", "fakeregfile_128x64", "pue_carrier")

# ASAP7 PINS
# The library names its pins the same way in every family, so the direction follows from the
# name. A pin outside these sets stops the check rather than being guessed.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INPUT_PINS = {
    "A", "B", "C", "D", "E", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "C3", "CI",
    "CLK", "ENA", "SE", "SI", "RESET", "SET", "RESETN", "SETN",
}
SUPPLY_PINS = {"VDD", "VSS"}
ASYNCHRONOUS_PINS = {"RESET", "SET", "RESETN", "SETN"}

# CELL FAMILIES
ASYNCHRONOUS_FLOPS = ("DFFASRHQN", "ASYNC_DFFH")
FLOPS = ("DFF", "SDF", "ASYNC_DFF")
BUFFERS = ("BUF", "INV", "HB")
TIES = ("TIEHI", "TIELO")

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "supply0", "supply1"}
IGNORED = {"parameter", "localparam", "defparam", "specparam", "integer", "genvar", "timeunit", "timeprecision"}
BEHAVIOUR = {
    "reg", "always", "always_comb", "always_ff", "always_latch", "initial", "generate", "function",
    "task", "begin", "specify", "primitive", "table",
}
NET_KEYWORDS = {"wire", "reg", "logic", "signed", "tri"}
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?(?:\*/|\Z)|\(\*.*?\*\)|`[^\n]*|\\\S+|[\w$']+|\"(?:[^\"\\\n]|\\.)*\"|.", re.S)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
NUMBER = re.compile(r"^\d+$")
CONSTANT = re.compile(r"^(\d+)'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+$")
TIED = ("", None)  # no net can have an empty name


class NetlistError(Exception):
    pass


def fail(message):
    print(f"reset_fanout: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bit_name(key):
    name, index = key
    return name if index is None else f"{name}[{index}]"


# NETLIST READING
def statements(text, path):
    statement = []
    depth = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith(("//", "(*", "`")):
            continue
        if token.startswith("/*"):
            if not token.endswith("*/") or len(token) < 4:
                raise NetlistError(f"{path}: a comment is not closed")
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
            if depth < 0:
                raise NetlistError(f"{path}: unbalanced parentheses")
        if depth == 0 and token == ";":
            yield statement
            statement = []
        elif depth == 0 and token == "endmodule":
            if statement:
                raise NetlistError(f"{path}: statement '{' '.join(statement[:4])}' has no semicolon")
            yield [token]
        else:
            statement.append(token)
    if statement or depth:
        raise NetlistError(f"{path}: the netlist ends inside a statement")


def modules_of(text, path):
    modules = {}
    current = None
    for statement in statements(text, path):
        head = statement[0] if statement else ""
        if head in ("module", "macromodule"):
            if current is not None:
                raise NetlistError(f"{path}: module {current} has no endmodule")
            if len(statement) < 2 or not IDENTIFIER.match(statement[1]):
                raise NetlistError(f"{path}: a module has no name")
            current = plain(statement[1])
            if current in modules:
                raise NetlistError(f"{path}: module {current} is defined twice")
            modules[current] = [statement]
        elif head == "endmodule":
            if current is None:
                raise NetlistError(f"{path}: endmodule without module")
            current = None
        elif current is None:
            raise NetlistError(f"{path}: statement '{' '.join(statement[:4])}' is outside a module")
        elif statement:
            modules[current].append(statement)
    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def is_instance(statement):
    head = statement[0]
    return head not in DECLARATIONS and head not in IGNORED and head not in BEHAVIOUR and head != "assign"


def expect(tokens, index, wanted, where):
    if index >= len(tokens) or tokens[index] != wanted:
        found = tokens[index] if index < len(tokens) else "the end"
        raise NetlistError(f"{where}: expected '{wanted}', found '{found}'")
    return index + 1


def number(tokens, index, where):
    if index >= len(tokens) or not NUMBER.match(tokens[index]):
        raise NetlistError(f"{where}: expected a number near '{' '.join(tokens[index - 1:index + 2])}'")
    return int(tokens[index]), index + 1


def span(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


# A range or bit select, [7:0] or [3]; the index points at the opening bracket.
def select(tokens, index, where):
    first, index = number(tokens, index + 1, where)
    last = first
    if index < len(tokens) and tokens[index] == ":":
        last, index = number(tokens, index + 1, where)
    return span(first, last), expect(tokens, index, "]", where)


# Bits of an expression, most significant first. Constant bits all share one key.
def expression(tokens, index, ranges, where):
    token = tokens[index] if index < len(tokens) else ""
    if token == "{":
        index += 1
        if index + 1 < len(tokens) and NUMBER.match(tokens[index]) and tokens[index + 1] == "{":
            count = int(tokens[index])
            inner, index = expression(tokens, index + 1, ranges, where)
            return inner * count, expect(tokens, index, "}", where)
        bits = []
        while True:
            part, index = expression(tokens, index, ranges, where)
            bits += part
            if index < len(tokens) and tokens[index] == ",":
                index += 1
                continue
            return bits, expect(tokens, index, "}", where)
    constant = CONSTANT.match(token)
    if constant:
        return [TIED] * int(constant.group(1)), index + 1
    if IDENTIFIER.match(token) and token not in DECLARATIONS | BEHAVIOUR:
        name = plain(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            indices, index = select(tokens, index, where)
            return [(name, bit) for bit in indices], index
        if name in ranges:
            return [(name, bit) for bit in ranges[name]], index
        return [(name, None)], index
    raise NetlistError(f"{where}: cannot read the expression at '{token or 'the end'}'")


def declare(tokens, index, kind, ranges, ports, where):
    while index < len(tokens) and tokens[index] in NET_KEYWORDS:
        index += 1
    if index < len(tokens) and tokens[index] == "[":
        bits, index = select(tokens, index, where)
    else:
        bits = None
    while index < len(tokens):
        token = tokens[index]
        if not IDENTIFIER.match(token) or token in DECLARATIONS:
            raise NetlistError(f"{where}: cannot read the declaration at '{token}'")
        name = plain(token)
        if bits is not None:
            ranges[name] = bits
        if kind in ("input", "output", "inout"):
            for bit in bits if bits is not None else [None]:
                ports[(name, bit)] = kind
        index += 1
        if index < len(tokens) and tokens[index] in ("input", "output", "inout"):
            return index
        if index < len(tokens):
            if tokens[index] != ",":
                raise NetlistError(f"{where}: cannot read the declaration after '{token}'")
            index += 1
            if index < len(tokens) and tokens[index] in ("input", "output", "inout"):
                return index
    return index


def at(tokens, index):
    return tokens[index] if index < len(tokens) else ""


def connections(tokens, index, ranges, where):
    index = expect(tokens, index, "(", where)
    pins = {}
    if at(tokens, index) == ")":
        return pins, index + 1
    while True:
        if at(tokens, index) != "." or not IDENTIFIER.match(at(tokens, index + 1)):
            raise NetlistError(f"{where}: connections by position are not supported")
        pin = plain(tokens[index + 1])
        index = expect(tokens, index + 2, "(", where)
        if at(tokens, index) == ")":
            bits = []
        else:
            bits, index = expression(tokens, index, ranges, where)
        index = expect(tokens, index, ")", where)
        if pin in pins:
            raise NetlistError(f"{where}: pin {pin} is connected twice")
        pins[pin] = bits
        if at(tokens, index) == ",":
            index += 1
            continue
        return pins, expect(tokens, index, ")", where)


class Design:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise NetlistError(f"{path} is not a text file")
        if not text.strip():
            raise NetlistError(f"{path} is empty")
        self.path = path
        modules = modules_of(text, path)

        # TOP AND BLACK BOXES
        used = {plain(statement[0]) for body in modules.values() for statement in body[1:] if is_instance(statement)}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise NetlistError(f"{path}: cannot tell the top module among {', '.join(roots) or 'none'}")
        self.top = roots[0]
        self.black_boxes = set(BLACK_BOXES)
        for name, body in modules.items():
            if name != self.top and not any(is_instance(statement) for statement in body[1:]):
                self.black_boxes.add(name)

        self.ranges = {}
        self.ports = {}
        self.parent = {}
        self.instances = []
        self.read_top(modules[self.top])

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def read_top(self, body):
        where = f"{self.path}: module {self.top}"

        # DECLARATIONS
        header = body[0]
        if "#" in header:
            raise NetlistError(f"{where} has parameters, so it is not a gate-level netlist")
        index = 3
        while index < len(header) and header[index] not in ("input", "output", "inout"):
            index += 1
        while index < len(header) - 1:
            index = declare(header[:-1], index + 1, header[index], self.ranges, self.ports, where)
        for statement in body[1:]:
            if statement[0] in DECLARATIONS:
                if "=" in statement:
                    raise NetlistError(f"{where}: net declaration with an assignment near '{' '.join(statement[:4])}'")
                declare(statement, 1, statement[0], self.ranges, self.ports, where)
                if statement[0] in ("supply0", "supply1"):
                    for token in statement[1:]:
                        if IDENTIFIER.match(token) and token not in NET_KEYWORDS:
                            for bit in self.ranges.get(plain(token), [None]):
                                self.join((plain(token), bit), TIED)

        # ASSIGNMENTS AND INSTANCES
        for statement in body[1:]:
            head = statement[0]
            if head in DECLARATIONS or head in IGNORED:
                continue
            if head in BEHAVIOUR:
                raise NetlistError(f"{where} holds '{head}', so it is not a gate-level netlist")
            if head == "assign":
                self.read_assign(statement, where)
            else:
                self.read_instances(statement, where)

    def read_assign(self, statement, where):
        index = 1
        while True:
            left, index = expression(statement, index, self.ranges, where)
            index = expect(statement, index, "=", where)
            right, index = expression(statement, index, self.ranges, where)
            if len(left) != len(right):
                raise NetlistError(f"{where}: assignment of {len(right)} bits to {len(left)} near '{' '.join(statement[:4])}'")
            for target, source in zip(left, right):
                self.join(target, source)
            if index >= len(statement):
                return
            index = expect(statement, index, ",", where)

    def read_instances(self, statement, where):
        cell = plain(statement[0])
        kit = KIT_CELL.match(cell)
        if cell in self.black_boxes:
            family = None
        elif kit:
            family = kit.group(1)
        else:
            raise NetlistError(f"{where}: cell {cell} is neither an ASAP7 cell nor a macro or partition, "
                               "and a flat netlist is expected")
        index = 1
        if at(statement, index) == "#":
            raise NetlistError(f"{where}: instance of {cell} has parameters")
        while True:
            name = at(statement, index)
            if not IDENTIFIER.match(name):
                raise NetlistError(f"{where}: cannot read the instance of {cell} near '{name}'")
            if at(statement, index + 1) == "[":
                raise NetlistError(f"{where}: instance array {plain(name)} of {cell}")
            instance_where = f"{where}, instance {plain(name)}"
            pins, index = connections(statement, index + 1, self.ranges, instance_where)
            self.add_instance(plain(name), cell, family, pins, instance_where)
            if index >= len(statement):
                return
            index = expect(statement, index, ",", where)

    def add_instance(self, name, cell, family, pins, where):
        if family is not None:
            for pin, bits in pins.items():
                if pin not in INPUT_PINS | OUTPUT_PINS | SUPPLY_PINS:
                    raise NetlistError(f"{where}: cannot tell whether pin {pin} of {cell} is an input or an output")
                if len(bits) > 1:
                    raise NetlistError(f"{where}: pin {pin} of {cell} takes {len(bits)} bits")
            if family.startswith(TIES):
                for pin, bits in pins.items():
                    if pin in OUTPUT_PINS and bits:
                        self.join(bits[0], TIED)
        self.instances.append({"name": name, "cell": cell, "family": family, "pins": pins})


# TRACING
def is_asynchronous(design, instance):
    family = instance["family"]
    if family is None:
        return False
    if family.startswith(ASYNCHRONOUS_FLOPS):
        return True
    tied = design.find(TIED)
    return any(bits and design.find(bits[0]) != tied
               for pin, bits in instance["pins"].items() if pin in ASYNCHRONOUS_PINS)


def load_table(design):
    loads = collections.defaultdict(list)
    for instance in design.instances:
        for pin, bits in instance["pins"].items():
            if instance["family"] is not None and pin not in INPUT_PINS:
                continue
            # Every pin of a macro or of the partition counts as a load, whatever its direction.
            for position, bit in enumerate(bits):
                if bit != TIED:
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    loads[design.find(bit)].append((instance, pin, label))
    ports = collections.defaultdict(list)
    for key, direction in design.ports.items():
        ports[design.find(key)].append(f"{direction} port {bit_name(key)}")
    return loads, ports


def trace(design, source, loads, ports):
    allowed = 0
    offending = []
    pending = [bits[0] for pin, bits in source["pins"].items() if pin in OUTPUT_PINS and bits]
    seen = set()
    while pending:
        net = design.find(pending.pop(0))
        if net in seen or net == design.find(TIED):
            continue
        seen.add(net)
        offending += sorted(ports[net])
        for instance, pin, label in loads[net]:
            family = instance["family"] or ""
            if family.startswith(BUFFERS) and pin == "A":
                pending += [bits[0] for output, bits in instance["pins"].items() if output in OUTPUT_PINS and bits]
            elif family.startswith(FLOPS) and pin == "D":
                allowed += 1
            else:
                offending.append(f"{instance['cell']} {instance['name']}/{label}")
    return allowed, offending


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def check(path):
    try:
        design = Design(path)
    except NetlistError as error:
        fail(str(error))
    sources = [instance for instance in design.instances if is_asynchronous(design, instance)]
    if not sources:
        fail(f"{path}: module {design.top} holds no asynchronously cleared or set flop")

    loads, ports = load_table(design)
    allowed = 0
    violations = 0
    for source in sources:
        count, offending = trace(design, source, loads, ports)
        allowed += count
        violations += len(offending)
        for load in offending:
            print(f"reset_fanout: {source['name']} -> {load}")
    print(f"reset_fanout {design.top}: {plural(len(sources), 'asynchronous flop')}, "
          f"{plural(allowed, 'load')}, {plural(violations, 'violation')}")
    return violations


def main():
    parser = argparse.ArgumentParser(
        description="The outputs of asynchronously cleared or set flops may reach only flop D pins")
    parser.add_argument("netlist", help="gate-level netlist of a flat top")
    args = parser.parse_args()

    # An unexpected error must not end with Python's status 1, which reads as a violation.
    try:
        violations = check(args.netlist)
    except Exception as error:
        fail(f"{args.netlist}: cannot read the netlist ({type(error).__name__}: {error})")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()

import argparse
import collections
import re
import sys

FLAVOURS = (("L", "lvt"), ("R", "rvt"), ("SL", "slvt"))
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
# Cells count as in synth.tcl, except fillers, decaps and tap cells, which would dilute the share.
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = ("fakeram7_128x64", "fakeregfile_128x64")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "integer", "genvar", "specparam",
}
BEHAVIOUR = {
    "always", "always_comb", "always_ff", "always_latch", "initial", "generate", "function",
    "task", "begin", "specify", "primitive", "table",
}
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?(?:\*/|\Z)|\(\*.*?\*\)|`[^\n]*|\\\S+|[\w$']+|\"(?:[^\"\\\n]|\\.)*\"|.", re.S)
PUNCTUATION = set("()[]{},;#.=")


class NetlistError(Exception):
    pass


def fail(message, status=2):
    print(f"slvt_share: {message}", file=sys.stderr)
    sys.exit(status)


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


def skip_group(tokens, start):
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(tokens)


# Escaped names lose their backslash, so that \BUFx2_ASAP7_75t_R and BUFx2_ASAP7_75t_R match.
def plain(name):
    return name[1:] if name.startswith("\\") else name


def instance_count(tokens, path, module):
    cell = plain(tokens[0])
    index = 1
    if index < len(tokens) and tokens[index] == "#":
        index = skip_group(tokens, index + 1)
    count = 0
    while index < len(tokens):
        name = tokens[index]
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            raise NetlistError(f"{path}: instance array {name} of {cell} in {module}")
        if index + 1 >= len(tokens) or tokens[index + 1] != "(" or name in PUNCTUATION:
            raise NetlistError(f"{path}: cannot parse the instance of {cell} in {module} near '{name}'")
        index = skip_group(tokens, index + 1)
        count += 1
        if index < len(tokens):
            if tokens[index] != ",":
                raise NetlistError(f"{path}: cannot parse the instance of {cell} in {module} after '{name}'")
            index += 1
    if count == 0:
        raise NetlistError(f"{path}: an instance of {cell} in {module} has no name")
    return count


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise NetlistError(f"{path} is not a text file")
    if not text.strip():
        raise NetlistError(f"{path} is empty")

    modules = {}
    current = None
    for statement in statements(text, path):
        head = statement[0] if statement else ""
        if head in ("module", "macromodule"):
            if current is not None:
                raise NetlistError(f"{path}: module {current} has no endmodule")
            if len(statement) < 2:
                raise NetlistError(f"{path}: a module has no name")
            current = plain(statement[1])
            if current in modules:
                raise NetlistError(f"{path}: module {current} is defined twice")
            modules[current] = collections.Counter()
        elif head == "endmodule":
            if current is None:
                raise NetlistError(f"{path}: endmodule without module")
            current = None
        elif current is None:
            raise NetlistError(f"{path}: statement '{' '.join(statement[:4])}' is outside a module")
        elif not statement or head in DECLARATIONS:
            continue
        elif head in BEHAVIOUR:
            raise NetlistError(f"{path}: module {current} holds '{head}', so it is not a gate-level netlist")
        else:
            modules[current][plain(head)] += instance_count(statement, path, current)
    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path} holds no module")

    used = {cell for cells in modules.values() for cell in cells}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError(f"{path}: cannot tell the top module among {', '.join(roots) or 'none'}")
    return roots[0], modules


# CELL COUNTS
# The counts of a module take in the modules it instantiates, as many times as it does.
def tally(modules, name, path, partition, macros, parents=()):
    if name in parents:
        raise NetlistError(f"{path}: module {name} instantiates itself")
    counts = collections.Counter()
    unknown = collections.Counter()
    for cell, number in modules[name].items():
        flavour = KIT_CELL.search(cell)
        if cell == partition:
            counts["partition"] += number
        elif cell in macros:
            counts["macros"] += number
        elif cell in modules:
            below = tally(modules, cell, path, partition, macros, parents + (name,))
            for key, value in below.items():
                counts[key] += value * number
        elif not flavour:
            unknown[cell] += number
        elif PHYSICAL_CELL.match(cell):
            counts["physical"] += number
        else:
            counts[flavour.group(1)] += number
    if unknown:
        listed = ", ".join(f"{cell} ({number})" for cell, number in sorted(unknown.items()))
        raise NetlistError(f"{path}: cannot tell the flavour of {listed}")
    return counts


def cells(counts):
    return sum(counts[flavour] for flavour, _ in FLAVOURS)


def report(scope, counts):
    for flavour, name in FLAVOURS:
        print(f"{name}_cells {scope} {counts[flavour]}")
    print(f"cells {scope} {cells(counts)}")
    share = 100.0 * counts["SL"] / cells(counts)
    print(f"slvt_share_pct {scope} {share:.1f}")
    return share


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the partition, the top and the whole design")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--copies", type=int, required=True, help="partition instances in the top")
    parser.add_argument("--macros", nargs="+", default=list(MACROS), help="macro cells, not counted")
    args = parser.parse_args()
    if args.copies < 1:
        fail("--copies must be at least 1")
    macros = set(args.macros)

    # PARTITION AND TOP
    try:
        partition, partition_modules = read_netlist(args.partition)
        partition_counts = tally(partition_modules, partition, args.partition, None, macros)
        top, top_modules = read_netlist(args.top)
        if top == partition:
            raise NetlistError(f"{args.top} is a netlist of {partition}, not of the top")
        top_counts = tally(top_modules, top, args.top, partition, macros)
    except NetlistError as error:
        fail(str(error))
    for path, name, counts in ((args.partition, partition, partition_counts), (args.top, top, top_counts)):
        if cells(counts) == 0:
            fail(f"{path}: module {name} holds no standard cell")
    if top_counts["partition"] != args.copies:
        fail(f"{args.top} holds {top_counts['partition']} instances of {partition}, not {args.copies}")

    # FIGURES
    design_counts = collections.Counter(top_counts)
    for key, value in partition_counts.items():
        design_counts[key] += value * args.copies
    shares = {}
    for scope, path, counts in ((partition, args.partition, partition_counts), (top, args.top, top_counts)):
        print(f"netlist {scope} {path}")
        print(f"macros {scope} {counts['macros']}")
        print(f"physical_cells {scope} {counts['physical']}")
        shares[scope] = report(scope, counts)
    print(f"partition_copies design {args.copies}")
    shares["design"] = report("design", design_counts)

    over = [f"{scope} {share:.1f}%" for scope, share in shares.items() if share > args.limit]
    if over:
        fail(f"SLVT share over {args.limit:g}%: {', '.join(over)}", 1)
    print(f"slvt_share: every share within {args.limit:g}%")


if __name__ == "__main__":
    main()

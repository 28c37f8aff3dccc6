import sys

HEADER = "pin edge layer position x0 y0 x1 y1"
EDGES = "NESW"


def fail(message):
    print(f"pin_compare: {message}", file=sys.stderr)
    sys.exit(2)


# Coordinates are kept in nm, so that equal positions compare exactly.
def read_pins(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split() != HEADER.split():
        fail(f"{path}:1: the header is not '{HEADER}'")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 8 or fields[1] not in list(EDGES):
            fail(f"{path}:{number}: cannot parse '{line}'")
        name, edge, layer = fields[:3]
        try:
            position, x0, y0, x1, y1 = (round(float(value) * 1000) for value in fields[3:])
        except (ValueError, OverflowError):
            fail(f"{path}:{number}: cannot parse '{line}'")
        key = name
        shape = 1
        while key in pins:
            shape += 1
            key = f"{name} (shape {shape})"
        pins[key] = {"edge": edge, "layer": layer, "position": position, "rect": (x0, y0, x1, y1)}
    if not pins:
        fail(f"{path} holds no pins")
    return pins


def um(value):
    return f"{value / 1000:.3f}"


def compare(base_path, narrow_path):
    base = read_pins(base_path)
    narrow = read_pins(narrow_path)
    differences = []

    # PIN SET AND EDGES
    for name in sorted(base.keys() - narrow.keys()):
        differences.append(f"{name}: only in base")
    for name in sorted(narrow.keys() - base.keys()):
        differences.append(f"{name}: only in narrow")
    common = [name for name in base if name in narrow]
    for name in common:
        if base[name]["edge"] != narrow[name]["edge"]:
            differences.append(f"{name}: edge {base[name]['edge']} in base, {narrow[name]['edge']} in narrow")

    # ORDER ALONG EACH EDGE
    # A pin is reported where it follows, in narrow, a pin that comes after it in base.
    for edge in EDGES:
        names = [name for name in common if base[name]["edge"] == edge and narrow[name]["edge"] == edge]
        base_rank = {name: rank for rank, name in enumerate(sorted(names, key=lambda name: base[name]["position"]))}
        narrow_order = sorted(names, key=lambda name: narrow[name]["position"])
        for previous, name in zip(narrow_order, narrow_order[1:]):
            if base_rank[name] < base_rank[previous]:
                differences.append(f"{name}: order on edge {edge}, after {previous} in narrow, before it in base")

    # LAYER, SIZE AND POSITION
    # East pins keep their y only, since the narrow die ends further west.
    east_shift = 0
    for name in common:
        old = base[name]
        new = narrow[name]
        if old["layer"] != new["layer"]:
            differences.append(f"{name}: layer {old['layer']} in base, {new['layer']} in narrow")
        old_size = (old["rect"][2] - old["rect"][0], old["rect"][3] - old["rect"][1])
        new_size = (new["rect"][2] - new["rect"][0], new["rect"][3] - new["rect"][1])
        if old_size != new_size:
            differences.append(f"{name}: size {um(old_size[0])} x {um(old_size[1])} in base, "
                               f"{um(new_size[0])} x {um(new_size[1])} in narrow")
        if old["edge"] != new["edge"]:
            continue
        if old["edge"] == "E":
            kept = (old["rect"][1], old["rect"][3]) == (new["rect"][1], new["rect"][3])
            east_shift = max(east_shift, abs(old["rect"][0] - new["rect"][0]))
        else:
            kept = old["rect"] == new["rect"]
        if not kept:
            differences.append(f"{name}: rectangle {' '.join(map(um, old['rect']))} in base, "
                               f"{' '.join(map(um, new['rect']))} in narrow")

    for line in differences:
        print(line)
    if differences:
        print(f"pin_compare: FAIL, {len(differences)} differences between {base_path} and {narrow_path}")
        sys.exit(1)
    counts = " ".join(f"{edge} {sum(pin['edge'] == edge for pin in base.values())}" for edge in EDGES)
    print(f"pin_compare: PASS, {len(base)} pins agree ({counts}), east pins moved by up to {um(east_shift)} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: pin_compare.py BASE NARROW")
    compare(*sys.argv[1:])

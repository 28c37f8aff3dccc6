import os
import sys

import odb

EDGES = "NESW"

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit scripts/pin_order.py DATABASE PIN_ORDER")
database, out_path = sys.argv[1:]

if not os.path.isfile(database):
    sys.exit(f"pin_order: {database} is missing")
db = odb.dbDatabase.create()
if odb.read_db(db, database) is None or db.getChip() is None:
    sys.exit(f"pin_order: cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# PIN SHAPES
# Supply pins are skipped. Their shapes are the straps across the core, not edge pins.
rows = []
errors = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        errors.append(f"{name} has no pin shape")
    for box in boxes:
        gaps = {
            "N": die.yMax() - box.yMax(),
            "E": die.xMax() - box.xMax(),
            "S": box.yMin() - die.yMin(),
            "W": box.xMin() - die.xMin(),
        }
        edge = min(EDGES, key=lambda side: (abs(gaps[side]), EDGES.index(side)))
        if gaps[edge] != 0:
            errors.append(f"{name} lies on no die edge, {abs(gaps[edge]) / dbu:.3f} um from the {edge} edge")
            continue
        if edge in "NS":
            position = (box.xMin() + box.xMax()) / 2
        else:
            position = (box.yMin() + box.yMax()) / 2
        rect = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        rows.append((EDGES.index(edge), position, name, edge, box.getTechLayer().getName(), rect))

if errors:
    for error in errors:
        print(f"pin_order: {error}", file=sys.stderr)
    sys.exit(f"pin_order: {len(errors)} pin errors in {database}")

# ORDER
# Edges N, E, S, W. North and south run west to east, east and west south to north.
rows.sort()
with open(out_path, "w") as out:
    out.write("pin edge layer position x0 y0 x1 y1\n")
    for _, position, name, edge, layer, rect in rows:
        values = " ".join(f"{value / dbu:.3f}" for value in [position] + rect)
        out.write(f"{name} {edge} {layer} {values}\n")

counts = " ".join(f"{edge} {sum(row[3] == edge for row in rows)}" for edge in EDGES)
print(f"pin_order: {len(rows)} pin shapes of {block.getName()} to {out_path} ({counts})")

# GDS of a routed level, streamed by KLayout from its DEF with the platform's layer map.
# Every standard cell takes its layout from the kit's GDS, and a hardened partition from its
# own GDS (extra_gds). The memory macros have no layout in the kit and stay empty cells, which
# sign-off reads as black boxes; any other cell left empty is an error.
#   klayout -zz -r scripts/write_gds.py -rd def=D -rd design=NAME -rd out=GDS
#           [-rd extra_lefs="..."] [-rd extra_gds="..."]
import glob
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[RLS]*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_128x64", "fakeregfile_128x64")]
lefs += [os.path.abspath(path) for path in globals().get("extra_lefs", "").split()]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[RLS]*_220121a.gds")))
cell_gds += [os.path.abspath(path) for path in globals().get("extra_gds", "").split()]
black_boxes = re.compile(r"^(fakeram7_128x64|fakeregfile_128x64)$")

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# Short end segments are otherwise joined into their neighbours, and a few patches are lost.
options.lefdef_config.joined_paths = True

layout = db.Layout()
layout.read(globals()["def"], options)
design = globals()["design"]
top_index = layout.cell(design).cell_index()

# Cells made from LEF are cleared, so that the GDS read next fills them. Vias that the DEF
# made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in cell_gds:
    if not os.path.exists(path):
        sys.exit(f"write_gds: {path} is missing")
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if black_boxes.match(cell.name):
            print(f"write_gds: {cell.name} has no layout in the kit and stays a black box")
        else:
            print(f"write_gds: ERROR {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"write_gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"write_gds: {errors} errors, no GDS written")
result.write(globals()["out"])
print(f"write_gds: {globals()['out']} written, {result.cells()} cells")

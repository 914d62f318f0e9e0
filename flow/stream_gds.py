# Final GDS: the routed DEF with the platform's cell layouts (klayout -zz -r, values by -rd)

import os
import re
import sys

import pya


def words(name):
    return os.environ.get(name, "").split()


top_name = os.environ["DESIGN_TOP"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere
# then loses its vias with a warning only. The views are given here by their full paths instead.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + words("CELL_LEFS") + words("MACRO_LEFS")

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (given by -rd)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: no cell {top_name} in {def_file}")  # noqa: F821

# Cells drawn from their LEF are emptied and filled again from the platform's GDS.
# Vias made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in words("GDS_FILES"):
    layout.read(gds)

# Only the design's own tree goes out, without the unused cells of the libraries
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.name == top_name or not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        print(f"stream_gds: {cell.name} has no layout and stands as a black box")
    else:
        print(f"stream_gds: ERROR {cell.name} has no layout")
        errors += 1
for cell in final.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors")

# Without the writer's time stamps, two builds of one commit give the same bytes
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)  # noqa: F821 (given by -rd)
print(f"stream_gds: wrote {gds_file} with {sum(1 for _ in final.each_cell())} cells")  # noqa: F821

# GDS of the routed block from its DEF and the kit's cell layouts (KLayout)
#
# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS [-rd top_name=TOP] [-rd cell_name=NAME]

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# The block's top is fec; a derivative passes its own
try:
    top_name
except NameError:
    top_name = "fec"

# The top cell takes the DEF's design name unless a view names it
try:
    cell_name
except NameError:
    cell_name = top_name

# The SRAM macros have no layout in the kit, so they stay as empty cells
# that the checks treat as black boxes.
black_boxes = re.compile(r"^(fakeram_|fakeregfile_)")

# LEF files by absolute path: the technology file names its own LEF
# relative to the DEF's folder, and a via lost that way is only a warning.
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]

# Layer map and reader settings of the platform
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"error: no cell {top_name} in {def_file}")
    sys.exit(1)

# Cells from the DEF hold only their LEF abstracts: empty them, except the
# vias, and read the kit's layouts into them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# The top cell's tree alone, without the kit's unused cells
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(cell_name)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    print(f"error: {errors} cells are missing or stray; no GDS written")
    sys.exit(1)

result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")

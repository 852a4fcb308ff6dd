# ------------------------------------------------------------------------------
# stream.py   GDS of a routed level from its DEF
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Reader settings
# The LEF/DEF reader counts relative LEF and map paths from the DEF's folder,
# and a LEF that it misses costs the layout its vias with only a warning, so
# every path is made absolute here.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream: no cell {arguments.top} in {arguments.def_file}")

# Cell layouts
# The LEF abstracts are emptied and filled from the kit's GDS, which merges
# into the cells of the same name. The via cells come from the DEF itself.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# Hardened blocks
# A block's GDS holds its own copies of the kit's cells and of its via
# cells. Read into the cells of the same name, those would add every shape
# a second time, so the block's cells that already exist are skipped and
# the block's top cell replaces its emptied abstract.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in arguments.blocks:
    block_layout = db.Layout()
    block_layout.read(path)
    names = [cell.name for cell in block_layout.top_cells()]
    if len(names) != 1:
        sys.exit(f"stream: {path} has {len(names)} top cells")
    abstract = layout.cell(names[0])
    if abstract is None:
        sys.exit(f"stream: no instance of {names[0]} in {arguments.def_file}")
    abstract.name = names[0] + "__abstract"
    layout.read(path, skip)
    block = layout.cell(names[0])
    if block is None or block.is_empty():
        sys.exit(f"stream: {path} gave no layout for {names[0]}")
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
    layout.delete_cell(abstract.cell_index())

output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(arguments.top)
output_top.copy_tree(top)

# Checks
# The SRAMs hold placeholder cells of their bit kit that are empty in the
# kit's GDS by design. Any other empty cell is a cell without a layout.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = []
for cell in output.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {arguments.top}")
vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    errors.append("the layout holds no via cells")
if errors:
    for error in errors:
        print(f"stream: {error}", file=sys.stderr)
    sys.exit(1)

output.write(arguments.out)
print(f"stream: {arguments.out}, {output.cells()} cells, {vias} via cells")

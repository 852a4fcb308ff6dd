# ------------------------------------------------------------------------------
# mask_xor.py   Layer-by-layer XOR of two layouts, masks that differ
# ------------------------------------------------------------------------------

import argparse
import multiprocessing
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer-names", required=True)
parser.add_argument("--free", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--processes", type=int, default=4)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Layer names
# The kit's layer properties name each layer and purpose, for example
# Metal2.drawing for 10/0.
names = {}
for entry in ElementTree.parse(arguments.layer_names).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if not name or not source or "/" not in source:
        continue
    layer, datatype = source.split("@")[0].split("/")[:2]
    if layer.strip().isdigit() and datatype.strip().isdigit():
        names.setdefault((int(layer), int(datatype)), name.strip())

# Layouts
layouts = []
for path in (arguments.base, arguments.changed):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"mask_xor: no cell {arguments.top} in {path}")
    layouts.append((layout, top))
base, changed = layouts
if abs(base[0].dbu - changed[0].dbu) > 1e-12:
    sys.exit("mask_xor: the layouts' database units differ")


def layer_index(layout, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return index if index is not None else layout.layer(db.LayerInfo(*key))


keys = set()
for layout, top in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# Hardened blocks
# A block's shapes are most of the layout's. It is left out of the XOR where
# both layouts hold the same block cell, hierarchy included, at the same
# places: its shapes then add the same to both masks, so the true XOR is
# what remains less the block's shapes, and it is computed so wherever
# something remains.
for name in arguments.blocks:
    cells = [layout.cell(name) for layout, top in layouts]
    if None in cells:
        sys.exit(f"mask_xor: block {name} is missing from a layout")
    if not db.LayoutDiff().compare(cells[0], cells[1], db.LayoutDiff.Silent):
        sys.exit(f"mask_xor: block {name} differs between the layouts")
    places = []
    for layout, top in layouts:
        places.append(sorted(str(instance.dcplx_trans) for instance in top.each_inst()
                             if instance.cell.name == name))
    if places[0] != places[1]:
        sys.exit(f"mask_xor: block {name} is placed differently")


def region(cell, index, box=None, skip=True):
    shapes = cell.begin_shapes_rec(index) if box is None else cell.begin_shapes_rec_overlapping(index, box)
    if skip:
        for name in arguments.blocks:
            shapes.unselect_cells(name)
    result = db.Region(shapes)
    return result if box is None else result & db.Region(box)


# XOR
# One layer a task. The workers are forked after the layouts are read, so
# they share them.
def compare(key):
    indexes = [layer_index(layout, key) for layout, top in layouts]
    difference = region(base[1], indexes[0]) ^ region(changed[1], indexes[1])
    if not difference.is_empty() and arguments.blocks:
        box = difference.bbox()
        difference = region(base[1], indexes[0], box, False) ^ region(changed[1], indexes[1], box, False)
    difference.merge()
    box = difference.bbox()
    return key, difference.count(), difference.area(), (box.left, box.bottom, box.right, box.top)


start = time.time()
with multiprocessing.get_context("fork").Pool(arguments.processes) as pool:
    compared = pool.map(compare, sorted(keys))
results = [(key, names.get(key, f"{key[0]}/{key[1]}"), count, area, box) for key, count, area, box in compared]

# Report
free = set(arguments.free)
scale = base[0].dbu
lines = [
    f"XOR of {arguments.changed} against {arguments.base}, cell {arguments.top}",
    f"{len(results)} layers compared in {time.time() - start:.0f} s",
    "",
    f"{'layer':<24} {'GDS':>7} {'polygons':>9} {'area_um2':>12}  extent_um",
]
frozen = []
masks = []
for key, name, count, area, box in results:
    if count == 0:
        continue
    extent = "({:.2f} {:.2f}) ({:.2f} {:.2f})".format(*[value * scale for value in box])
    lines.append(f"{name:<24} {key[0]:>3}/{key[1]:<3} {count:>9} {area * scale * scale:>12.3f}  {extent}")
    mask = name.split(".")[0]
    if mask not in masks:
        masks.append(mask)
    if mask not in free:
        frozen.append(name)
if not masks:
    lines.append("(no layer differs)")
lines.append("")
lines.append(f"masks that differ: {', '.join(masks) if masks else 'none'}")
lines.append(f"frozen layers that differ: {', '.join(frozen) if frozen else 'none'}")
with open(arguments.out, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if frozen:
    sys.exit(f"mask_xor: {len(frozen)} layers outside {', '.join(arguments.free)} differ")

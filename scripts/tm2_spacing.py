#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tm2_spacing.py   Wide TopMetal2 line spacing over long parallel runs
# ------------------------------------------------------------------------------

import argparse
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

USAGE = "$PYTHON_EXE scripts/tm2_spacing.py [--cell NAME] [--require-shapes] LAYOUT.gds"

TECH = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_PROPERTIES = os.path.join(TECH, "sg13g2.lyp")
RULE_VALUES = os.path.join(TECH, "drc", "rule_decks", "sg13g2_tech_default.json")


class CheckError(Exception):
    pass


def layer_source(name):
    if not os.path.isfile(LAYER_PROPERTIES):
        raise CheckError(f"missing layer properties {LAYER_PROPERTIES}")
    for properties in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        if properties.findtext("name") == name:
            number, datatype = properties.findtext("source").split("@")[0].split("/")
            return int(number), int(datatype)
    raise CheckError(f"{LAYER_PROPERTIES}: no layer {name}")


def rule_values():
    if not os.path.isfile(RULE_VALUES):
        raise CheckError(f"missing rule values {RULE_VALUES}")
    with open(RULE_VALUES) as handle:
        text = json.load(handle)

    def find(node):
        if isinstance(node, dict):
            if "TM2_bR" in node:
                return node
            for value in node.values():
                found = find(value)
                if found:
                    return found
        return None

    rules = find(text)
    if rules is None or not all(key in rules for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")):
        raise CheckError(f"{RULE_VALUES}: no TM2.bR values")
    return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# This follows the kit's recommended rule deck: TopMetal2 outside inductors,
# opened by half the width limit, keeps only the parts wider than the limit,
# and every TopMetal2 shape must keep the spacing to those parts where their
# projection onto each other is longer than the run limit.
def check(path, cell_name, require_shapes):
    import klayout.db as db

    if not os.path.isfile(path):
        raise CheckError(f"missing layout {path}")
    spacing, width, run = rule_values()
    metal = layer_source("TopMetal2.drawing")
    inductor = layer_source("IND.drawing")

    layout = db.Layout()
    layout.read(path)
    if cell_name:
        top = layout.cell(cell_name)
        if top is None:
            raise CheckError(f"{path}: no cell {cell_name}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top cells, name one with --cell")
        top = layout.cell(tops[0])

    def region(source):
        index = layout.find_layer(*source)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal_region = region(metal)
    metal_region.merged_semantics = True
    shapes = metal_region.count()
    if require_shapes and shapes == 0:
        raise CheckError(f"{path}: no TopMetal2 shapes on {metal[0]}/{metal[1]}")

    dbu = layout.dbu
    half = round(width / 2 / dbu)
    wide = (metal_region - region(inductor)).sized(-half).sized(half)
    # Shielding is off: a shape that coincides with its own wide part would
    # otherwise hide that part from every neighbour. Both lines of a pair can
    # be wide, so a place is counted once.
    pairs = metal_region.separation_check(wide, round(spacing / dbu), False, db.Metrics.Euclidian, None,
                                          round(run / dbu) + 1, None, False)
    places = sorted({pair.bbox() for pair in pairs.each()}, key=lambda box: (box.left, box.bottom))
    return shapes, wide.count(), spacing, width, run, metal, [box.to_dtype(dbu) for box in places]


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="TopMetal2 wide-line spacing (the kit's TM2.bR)")
    parser.add_argument("--cell", help="top cell, when the file has several")
    parser.add_argument("--require-shapes", action="store_true", help="fail when the layout has no TopMetal2")
    parser.add_argument("layout")
    arguments = parser.parse_args()
    try:
        shapes, wide, spacing, width, run, metal, violations = check(arguments.layout, arguments.cell, arguments.require_shapes)
    except ImportError:
        print("tm2_spacing: FAIL, no klayout module (run with $PYTHON_EXE)")
        return 1
    except (CheckError, RuntimeError) as error:
        print(f"tm2_spacing: FAIL, {error}")
        return 1
    for box in violations[:10]:
        print(f"  violation at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}) um")
    verdict = "PASS" if not violations else "FAIL"
    print(f"tm2_spacing {os.path.basename(arguments.layout)}: {shapes} TopMetal2 polygons on {metal[0]}/{metal[1]}, "
          f"{wide} parts wider than {width:g} um, {len(violations)} places under {spacing:g} um "
          f"over a run of more than {run:g} um: {verdict}")
    return 0 if not violations else 1


if __name__ == "__main__":
    sys.exit(main())

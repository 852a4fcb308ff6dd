#!/usr/bin/env python3
"""Two derived bounds on the top level's outline (floorplan document,
section 2.5): a vertical spine between the partition columns, and a bound
that is independent of placement.

Nothing here reads a database. The inputs are the floorplan document's
figures: the partition's outline, the FIFO macro, the top's cell area at
the floorplan and its estimated final cell area, rows of 3.78 um, sites of
0.48 um, die margins of 4.80 um at the sides and 3.78 um at the south and
north edges, and the flow's macro halo of 5.0 um in x and 3.78 um in y.

    python3 scripts/outline_bounds.py            prints both bounds
    python3 scripts/outline_bounds.py --check    also exits with 1 unless the
                                                 printed figures are the ones
                                                 that the document quotes
"""

import math
import sys

SITE, ROW = 0.48, 3.78
MARGIN_X, MARGIN_Y = 4.80, 3.78
HALO_X, HALO_Y = 5.0, 3.78
RATIO = 1.2

PART_W, PART_H = 1274.88, 1062.18          # partition outline, section 1.1
FIFO_W, FIFO_H = 702.83, 136.97             # FIFO macro, long x short side
CELLS_START = 251801.0                      # top cells at the floorplan, um2
CELLS_FINAL = 350506.0                      # estimated final cells, um2
FINAL_FILL = 0.65                           # final cells within reach, at most
REACH = 300.0                               # a band counts within this of the spine
CORRIDOR = 45.0                             # FIFO pin corridor (west layout)
ROW_CHANNEL = 19.20                         # plain channel between the rows
KEPT_UTIL = 0.291                           # spine layout, run closure
KEPT_DIE = 6422628.0
KEPT_FILL = 0.669                           # spine layout's estimate, section 2.1


def up(value, step):
    """Round up to whole steps, with a tolerance for binary fractions."""
    return math.ceil(value / step - 1e-9) * step


PARTITIONS = 4 * PART_W * PART_H
FIFO = FIFO_W * FIFO_H
MACROS = PARTITIONS + FIFO


def vertical_spine(width):
    """Die, band and area near a vertical spine of the given width.

    The partitions stand in two columns with their port edges (the short
    sides) facing the spine, and the channel between the rows is plain. The
    spine sets the die width; the 1.2:1 ratio then sets a die height above
    the array's, and the rows left over form a band across the die at the
    south or north edge. The area near the spine is the spine over the
    core's height plus the band within REACH of the spine on either side,
    less the FIFO's footprint, as in section 2.1.
    """
    core_w = 2 * PART_W + width
    die_w = core_w + 2 * MARGIN_X
    core_h = up(max(die_w / RATIO - 2 * MARGIN_Y, 2 * PART_H + ROW_CHANNEL), ROW)
    die_h = core_h + 2 * MARGIN_Y
    band = core_h - (2 * PART_H + ROW_CHANNEL)
    near = width * core_h + min(2 * REACH, core_w - width) * band - FIFO
    free = core_w * core_h - MACROS
    return {
        "spine": width, "die_w": die_w, "die_h": die_h, "die": die_w * die_h,
        "ratio": die_w / die_h, "core_w": core_w, "core_h": core_h,
        "band": band, "near": near, "fill": CELLS_FINAL / near,
        "free": free, "util": CELLS_START / free,
    }


def placement_free():
    """Smallest core that holds the partitions, the FIFO with its halo and
    its register row, and the final cells at FINAL_FILL, at 1.2:1."""
    fifo_rows = (FIFO_W + 2 * HALO_X) * (FIFO_H + 2 * HALO_Y + ROW)
    cells = CELLS_FINAL / FINAL_FILL
    core = PARTITIONS + fifo_rows + cells
    # (1.2 H - 2 MARGIN_X)(H - 2 MARGIN_Y) = core, solved for the die height
    a = RATIO
    b = -(RATIO * 2 * MARGIN_Y + 2 * MARGIN_X)
    c = 2 * MARGIN_X * 2 * MARGIN_Y - core
    die_h = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    die_w = RATIO * die_h
    # The same in whole rows and sites
    core_h_rows = up(die_h - 2 * MARGIN_Y, ROW)
    die_h_rows = core_h_rows + 2 * MARGIN_Y
    die_w_sites = up(RATIO * die_h_rows, SITE)
    core_rows = (die_w_sites - 2 * MARGIN_X) * core_h_rows
    return {
        "fifo_rows": fifo_rows, "cells": cells, "core": core,
        "die_w": die_w, "die_h": die_h, "die": die_w * die_h,
        "util": CELLS_START / (core - MACROS),
        "die_w_sites": die_w_sites, "die_h_rows": die_h_rows,
        "die_sites": die_w_sites * die_h_rows,
        "util_sites": CELLS_START / (core_rows - MACROS),
        "fill_at_52": CELLS_FINAL / (CELLS_START / 0.52),
    }


def main():
    fifo_width = up(HALO_X + FIFO_H + CORRIDOR, SITE)
    at_fifo = vertical_spine(fifo_width)
    width = fifo_width
    while vertical_spine(width)["fill"] > FINAL_FILL:
        width = round(width + SITE, 2)
    at_fill = vertical_spine(width)
    width = fifo_width
    while vertical_spine(width)["fill"] > KEPT_FILL:
        width = round(width + SITE, 2)
    at_kept_fill = vertical_spine(width)
    bound = placement_free()

    lines = []
    lines.append(f"array without spine {2 * PART_W:.2f} x {2 * PART_H + ROW_CHANNEL:.2f} um, "
                 f"ratio {2 * PART_W / (2 * PART_H + ROW_CHANNEL):.4f}")
    for name, v in (("vertical spine at the FIFO's width", at_fifo),
                    ("vertical spine at 65% within reach", at_fill),
                    ("vertical spine at the kept layout's 66.9%", at_kept_fill)):
        lines.append(f"{name}: spine {v['spine']:.2f} um, die {v['die_w']:.2f} x {v['die_h']:.2f} um "
                     f"= {v['die']:,.0f} um2 (ratio {v['ratio']:.4f}), band {v['band']:.2f} um, "
                     f"near {v['near']:,.0f} um2 filled {100 * v['fill']:.1f}%, "
                     f"free core {v['free']:,.0f} um2, start {100 * v['util']:.1f}%")
    b = bound
    lines.append(f"placement-free bound: FIFO with halo and register row {b['fifo_rows']:,.0f} um2, "
                 f"final cells at 65% {b['cells']:,.0f} um2, core {b['core']:,.0f} um2, "
                 f"die {b['die_w']:.2f} x {b['die_h']:.2f} um = {b['die']:,.0f} um2, start {100 * b['util']:.1f}%; "
                 f"in rows and sites {b['die_w_sites']:.2f} x {b['die_h_rows']:.2f} um = "
                 f"{b['die_sites']:,.0f} um2, start {100 * b['util_sites']:.1f}%")
    lines.append(f"at the specification's 52% the final cells fill {100 * b['fill_at_52']:.1f}% of the free core")
    lines.append(f"kept layout: die {KEPT_DIE:,.0f} um2, start {100 * KEPT_UTIL:.1f}%")
    print("\n".join(lines))

    if "--check" in sys.argv[1:]:
        quoted = {
            "fifo spine": (at_fifo["spine"], 187.20), "fifo die": (round(at_fifo["die"]), 6291490),
            "fifo fill": (round(100 * at_fifo["fill"], 1), 84.5), "fifo util": (round(100 * at_fifo["util"], 1), 34.2),
            "spine": (at_fill["spine"], 229.44), "die": (round(at_fill["die"]), 6483123),
            "util": (round(100 * at_fill["util"], 1), 27.2), "band": (round(at_fill["band"], 2), 173.58),
            "bound die": (round(b["die"]), 6103606), "bound util": (round(100 * b["util"], 1), 45.9),
            "bound sites": (round(b["die_sites"]), 6111396), "bound util sites": (round(100 * b["util_sites"], 1), 45.3),
            "fill at 52": (round(100 * b["fill_at_52"], 1), 72.4),
            "kept-fill spine": (at_kept_fill["spine"], 224.16), "kept-fill die": (round(at_kept_fill["die"]), 6460327),
            "kept-fill util": (round(100 * at_kept_fill["util"], 1), 27.8),
        }
        wrong = [f"{k}: {got} against {want}" for k, (got, want) in quoted.items() if abs(got - want) > 1e-6]
        if wrong:
            print("outline_bounds: figures differ from the floorplan document: " + "; ".join(wrong))
            return 1
        print("outline_bounds: the floorplan document's figures are reproduced")
    return 0


if __name__ == "__main__":
    sys.exit(main())

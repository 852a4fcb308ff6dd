#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_cells.py   Cell count of one level by unit
# ------------------------------------------------------------------------------

import json
import sys

PLAIN = ("sg13g2_buf_", "sg13g2_tiehi", "sg13g2_tielo")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_cells.py STAT_JSON TOP")
    with open(sys.argv[1]) as handle:
        stat = json.load(handle)
    top = sys.argv[2]
    modules = stat["modules"]

    def strip(name):
        return name.lstrip("\\")

    by_name = {strip(name): data for name, data in modules.items()}
    if top not in by_name:
        sys.exit(f"unit_cells: no module {top} in {sys.argv[1]}")

    # Own cells of each module, and how often it is instantiated under the top
    own = {}
    children = {}
    for name, data in by_name.items():
        cells = logic = 0
        area = 0.0
        kids = {}
        for cell_type, count in data.get("num_cells_by_type", {}).items():
            cell_type = strip(cell_type)
            if cell_type in by_name:
                kids[cell_type] = kids.get(cell_type, 0) + count
            elif cell_type.startswith("sg13g2_"):
                cells += count
                if not cell_type.startswith(PLAIN):
                    logic += count
        own[name] = (cells, logic, float(data.get("area", 0.0)))
        children[name] = kids

    copies = {}

    def walk(name, times):
        copies[name] = copies.get(name, 0) + times
        for kid, count in children[name].items():
            walk(kid, times * count)

    walk(top, 1)

    # Hierarchy kept by the reader makes one module per instance (TYPE$PATH),
    # so units are summed by type.
    units = {}
    for name, times in copies.items():
        cells, logic, _ = own[name]
        unit = name.split("$")[0]
        entry = units.setdefault(unit, [0, 0, 0])
        entry[0] += times
        entry[1] += cells * times
        entry[2] += logic * times

    print(f"{'unit':<20} {'copies':>6} {'cells':>8} {'logic':>8}")
    for unit, (times, cells, logic) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"{unit:<20} {times:>6} {cells:>8} {logic:>8}")
    total_cells = sum(entry[1] for entry in units.values())
    total_logic = sum(entry[2] for entry in units.values())
    print(f"{'total':<20} {'':>6} {total_cells:>8} {total_logic:>8}")

if __name__ == "__main__":
    main()

# ------------------------------------------------------------------------------
# layout_changes.py   Cells and wires that an ECO changed, start against final
# ------------------------------------------------------------------------------

# Run as: openroad -python -no_init -no_splash flow/openroad/layout_changes.py
# with the environment:
#   START   the database that the ECO started from
#   FINAL   the ECO's final database
#   REPORT  the report to write
#
# Cells are compared by name: added, removed, moved (location or
# orientation) and resized (master), each split into filler cells and the
# rest. Nets are compared by the set of their wire shapes (layer and
# rectangle of each segment, via name and place of each via), so that a net
# whose wire the router wrote again unchanged does not count. A net whose
# cell pins changed is marked; a net whose wires alone changed was displaced
# by the router. The figures are the project's own count, beside the
# sign-off command's frozen check.

import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import via_of, wire_shapes  # noqa: E402


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"cannot read {path}")
    return db, db.getChip().getBlock()


def shapes(net):
    found = []
    for shape in wire_shapes(net):
        if shape.isVia():
            found.append(("via", via_of(shape).getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        else:
            found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return frozenset(found)


def pins(net):
    return frozenset(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()) | \
        frozenset(bterm.getName() for bterm in net.getBTerms())


def main():
    start_db, start = read(os.environ["START"])
    final_db, final = read(os.environ["FINAL"])

    def cells(block):
        return {inst.getName(): inst for inst in block.getInsts()}

    def is_filler(inst):
        return inst.getMaster().getName().startswith("sg13g2_fill_")

    before = cells(start)
    after = cells(final)
    changes = {"added": [], "removed": [], "moved": [], "resized": []}
    for name in sorted(set(after) - set(before)):
        changes["added"].append(after[name])
    for name in sorted(set(before) - set(after)):
        changes["removed"].append(before[name])
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old.getMaster().getName() != new.getMaster().getName():
            changes["resized"].append(new)
        if old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient():
            changes["moved"].append(new)

    start_nets = {net.getName(): net for net in start.getNets() if net.getSigType() not in ("POWER", "GROUND")}
    final_nets = {net.getName(): net for net in final.getNets() if net.getSigType() not in ("POWER", "GROUND")}
    marked = []
    displaced = []
    for name, net in sorted(final_nets.items()):
        old = start_nets.get(name)
        if old is None:
            marked.append(name)
            continue
        if pins(old) != pins(net):
            marked.append(name)
        elif shapes(old) != shapes(net):
            displaced.append(name)
    gone = sorted(set(start_nets) - set(final_nets))

    lines = [f"start {os.environ['START']}", f"final {os.environ['FINAL']}"]
    for kind, insts in changes.items():
        fillers = [inst for inst in insts if is_filler(inst)]
        others = [inst for inst in insts if not is_filler(inst)]
        masters = {}
        for inst in others:
            masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
        by_master = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        lines.append(f"cells {kind}: {len(others)} other than filler ({by_master or 'none'}), {len(fillers)} filler")
    lines.append(f"nets rerouted: {len(marked) + len(displaced)}, {len(marked)} with changed pins, "
                 f"{len(displaced)} displaced by the router, {len(gone)} removed")
    lines.extend(f"  changed pins: {name}" for name in marked)
    lines.extend(f"  displaced: {name}" for name in displaced)
    lines.extend(f"  removed: {name}" for name in gone)
    for kind in ("added", "removed", "moved", "resized"):
        lines.extend(f"  {kind}: {inst.getName()} {inst.getMaster().getName()}"
                     for inst in changes[kind] if not is_filler(inst))
    with open(os.environ["REPORT"], "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))


main()

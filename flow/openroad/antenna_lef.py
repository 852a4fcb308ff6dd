# ------------------------------------------------------------------------------
# antenna_lef.py   Antenna figures for the signal pins of a level's abstract
# ------------------------------------------------------------------------------

# Run as: openroad -python -no_init -no_splash -exit flow/openroad/antenna_lef.py
# with the environment:
#   SOURCE      the level's database, routed, or placed for an early abstract
#   LEF         the abstract LEF that write_abstract_lef gave (read, not changed)
#   OUT         the annotated LEF to write
#   REPORT      a table of each pin's figures and the pins behind them
#   BLOCK_LEFS  optional: annotated LEFs of the hardened blocks that the level
#               places, whose figures count where a block's pin is on a net;
#               any other block, such as a kit SRAM, counts with the gate and
#               diffusion areas of its own LEF
#
# write_abstract_lef writes no antenna figures, so a check at the next level
# sees no gate behind an input pin and no diffusion behind an output pin.
# For each signal pin this adds, from the net that the pin joins inside the
# level:
#   ANTENNAGATEAREA          the gate area of every cell input on the net,
#                            from the cells' LEF, plus a block pin's own
#   ANTENNADIFFAREA          the diffusion of every driver and diode on the
#                            net, from the cells' LEF, plus a block pin's own
#   ANTENNAPARTIALMETALAREA  the area of the net's wires and via pads on each
#                            routing layer, plus a block pin's own
#   ANTENNAPARTIALCUTAREA    the area of the net's via cuts on each cut layer
# Gate and diffusion areas are stated on the pin's own layer, where the next
# level's wire meets them. The metal areas are the whole net's on each
# layer, whether or not that layer's part joins the pin below the layer, so
# they are an upper bound of LEF's partial areas. Left out: side-wall areas
# (ANTENNAPARTIALMETALSIDEAREA), a second oxide, and the cumulative ratio
# that the level's own wiring reaches (ANTENNAMAXAREACAR), so the next
# level's check sums its own wiring against the gate area here and does not
# add the ratio already used inside this level.

import os
import re
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import via_of, wire_shapes  # noqa: E402

MICRONS_SQ = None  # database units per square micron, set from the technology

ANTENNA_LINE = re.compile(
    r"^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAPARTIALMETALAREA|ANTENNAPARTIALCUTAREA)"
    r"\s+([0-9.eE+-]+)(?:\s+LAYER\s+(\S+))?\s*;")


def read_block_figures(path):
    """Antenna figures of an annotated LEF: {macro: {pin: {kind: {layer: area}}}}."""
    figures = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                figures[macro] = {}
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                figures[macro][pin] = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None:
                match = ANTENNA_LINE.match(line)
                if match:
                    kind, area, layer = match.groups()
                    layers = figures[macro][pin].setdefault(kind, {})
                    layers[layer] = layers.get(layer, 0.0) + float(area)
    return figures


def wire_areas(net):
    """Area in square microns of the net's metal and cuts, by layer."""
    areas = {}
    for shape in wire_shapes(net):
        if shape.isVia():
            boxes = [(box.getTechLayer(), box.getDX() * box.getDY()) for box in via_of(shape).getBoxes()]
        else:
            boxes = [(shape.getTechLayer(), shape.getDX() * shape.getDY())]
        for layer, area in boxes:
            name = layer.getName()
            areas[name] = areas.get(name, 0.0) + area / MICRONS_SQ
    return areas


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    raise SystemExit(f"pin {bterm.getName()} has no shape")


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())


def main():
    global MICRONS_SQ
    source = os.environ["SOURCE"]
    lef_in = os.environ["LEF"]
    lef_out = os.environ["OUT"]
    report_path = os.environ["REPORT"]
    block_figures = {}
    for path in os.environ.get("BLOCK_LEFS", "").split():
        block_figures.update(read_block_figures(path))

    db = odb.dbDatabase.create()
    if odb.read_db(db, source) is None:
        raise SystemExit(f"cannot read {source}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    MICRONS_SQ = float(tech.getDbUnitsPerMicron()) ** 2
    cut_layers = {layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"}

    pins = {}
    lines = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        layer = pin_layer(bterm)
        net = bterm.getNet()
        gate = diff = 0.0
        metal = {}
        members = []
        if net is not None:
            metal = wire_areas(net)
            for iterm in net.getITerms():
                mterm = iterm.getMTerm()
                master = mterm.getMaster()
                if master.getName() in block_figures:
                    own = block_figures[master.getName()].get(mterm.getName(), {})
                    pin_gate = sum(own.get("ANTENNAGATEAREA", {}).values())
                    pin_diff = sum(own.get("ANTENNADIFFAREA", {}).values())
                    for kind in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                        for metal_layer, area in own.get(kind, {}).items():
                            metal[metal_layer] = metal.get(metal_layer, 0.0) + area
                else:
                    pin_gate = gate_area(mterm)
                    pin_diff = sum(area for area, _ in mterm.getDiffArea())
                    if master.isBlock() and pin_gate == 0 and pin_diff == 0:
                        raise SystemExit(f"{name}: block {master.getName()} gives pin {mterm.getName()} no antenna figures")
                gate += pin_gate
                diff += pin_diff
                members.append(f"{iterm.getInst().getName()}/{mterm.getName()} ({master.getName()}, "
                               f"gate {pin_gate:.4f}, diffusion {pin_diff:.4f})")
        figures = []
        for metal_layer in sorted(metal, key=lambda item: tech.findLayer(item).getNumber()):
            kind = "ANTENNAPARTIALCUTAREA" if metal_layer in cut_layers else "ANTENNAPARTIALMETALAREA"
            figures.append(f"    {kind} {metal[metal_layer]:.4f} LAYER {metal_layer} ;")
        if diff > 0:
            figures.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
        if gate > 0:
            figures.append("    ANTENNAMODEL OXIDE1 ;")
            figures.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        pins[name] = figures
        metal_text = ", ".join(f"{key} {value:.3f}" for key, value in sorted(metal.items()))
        lines.append(f"{name}\t{bterm.getIoType()}\tgate {gate:.4f}\tdiffusion {diff:.4f}\t"
                     f"metal {metal_text or 'none'}\t{'; '.join(members) or 'no cell pin'}")

    # The figures go after each pin's DIRECTION and USE lines, ahead of PORT.
    with open(lef_in) as lef:
        text = lef.read()
    out = []
    current = None
    written = set()
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        elif words[:1] == ["PORT"] and current in pins and current not in written:
            out.extend(pins[current])
            written.add(current)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
            current = None
        out.append(line)
    missing = sorted(set(pins) - written)
    if missing:
        raise SystemExit(f"{lef_in}: no PORT for signal pins {', '.join(missing[:5])}")
    with open(lef_out, "w") as lef:
        lef.write("\n".join(out) + "\n")
    with open(report_path, "w") as report:
        report.write("# pin, direction, gate and diffusion area in um2, metal and cut area by layer in um2,"
                     " and the cell pins on its net inside the level\n")
        report.write("\n".join(sorted(lines)) + "\n")
    print(f"antenna_lef: {len(pins)} signal pins annotated in {lef_out}")


main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# antenna_gds.py   Antenna ratios on the GDS, drivers and diodes counted from
#                  the metal that joins them
# ------------------------------------------------------------------------------

# The sign-off antenna check reads the routed database, where an SRAM's or a
# partition's own wiring behind its pins is not seen. This check runs the
# kit's antenna deck on the whole GDS, macros included, in a stricter form
# written at run time: a diode or a driver's diffusion protects a gate only
# at the layers from which the metal joins it to the gate, where the kit's
# deck counts it at every layer once any layer joins it. Each gate over a
# cumulative ratio limit of the deck (Ant.b on metal, Ant.d on vias, from the
# kit's rule values) is listed with its first such layer and its worst
# ratio; a ratio up to STAND times the limit may stand (the sign-off
# command's closing notes for the kit: up to 220 against 200) and is listed,
# a higher one fails. Any other rule of the deck that reports fails. A deck
# edit that matches nothing, a failed or timed-out run, a missing report or
# an unparsed item fails the check.

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

USAGE = "$PYTHON_EXE scripts/antenna_gds.py --top CELL --out DIR [--stand 1.1] [--timeout S] LAYOUT.gds"

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                     "drc", "rule_decks")
KIT_DECK = os.path.join(DECKS, "antenna.drc")
RULE_VALUES = os.path.join(DECKS, "sg13g2_tech_default.json")

# The stricter deck: the diode flag that lets a diode anywhere on the net
# protect at every layer is cleared, and each layer's ratio is taken as 0
# where a diode joins the gate at that layer. The kit's folder stays the
# deck's script folder, for its rule values. Each edit must match as often
# as given.
DECK_EDITS = [
    ("diode flag", "area(d) > 0.16 ? 1 : 0", "0", 1),
    ("diode at each layer", "{ var =>", '{ "d" => diode, var =>', 1),
    ("ratio without a joined diode", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

METAL_STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_STEPS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAYER_ORDER = list(METAL_STEPS) + list(VIA_STEPS)
RATIO_RULE = re.compile(r"^Ant\.([bdef])_(\w+)$")
OTHER_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


class CheckError(Exception):
    pass


def strict_deck(path):
    if not os.path.isfile(KIT_DECK):
        raise CheckError(f"missing antenna deck {KIT_DECK}")
    with open(KIT_DECK) as handle:
        text = handle.read()
    for name, old, new, count in DECK_EDITS:
        found = text.count(old)
        if found != count:
            raise CheckError(f"{KIT_DECK}: edit '{name}' matches {found} times, not {count}")
        text = text.replace(old, new)
    text, found = SCRIPT_DIR.subn(f"script_dir = '{DECKS}'", text)
    if found != 1:
        raise CheckError(f"{KIT_DECK}: the script folder is set {found} times, not once")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def rule_limits():
    if not os.path.isfile(RULE_VALUES):
        raise CheckError(f"missing rule values {RULE_VALUES}")
    with open(RULE_VALUES) as handle:
        rules = json.load(handle).get("drc_rules", {})
    limits = {}
    for rule in ("Ant_b", "Ant_d", "Ant_e", "Ant_f"):
        if rule not in rules:
            raise CheckError(f"{RULE_VALUES}: no {rule}")
        limits[rule[-1]] = float(rules[rule])
    return limits


def run_deck(deck, layout, top, report, log, timeout):
    if not os.path.isfile(layout):
        raise CheckError(f"missing layout {layout}")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(layout)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck did not end within {timeout} s (log {log})")
    except FileNotFoundError:
        raise CheckError("klayout is not on PATH")
    if status != 0:
        raise CheckError(f"the deck ended with status {status} (log {log})")
    if not os.path.isfile(report):
        raise CheckError(f"the deck wrote no report {report} (log {log})")


# Items as (rule, polygon points, {value name: number})
def read_items(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CheckError(f"{report}: no categories or items section")
    found = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        points = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(number) for number in point.split(","))
                          for point in match.group(1).split(";")]
                continue
            raise CheckError(f"{report}: unparsed value '{text}' of a {rule} item")
        if points is None:
            raise CheckError(f"{report}: a {rule} item without a polygon")
        found.append((rule, points, values))
    return len(list(categories.iter("category"))), found


# Cells down to the GatPoly shape that holds a point, as a path of cell
# names from the top
def cell_finder(layout_path, top_name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(layout_path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{layout_path}: no cell {top_name}")
    gate_poly = layout.find_layer(5, 0)

    def find(x, y, layout=layout, top=top):
        if gate_poly is None:
            return top_name
        box = db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001)
        shapes = top.begin_shapes_rec_touching(gate_poly, box)
        if shapes.at_end():
            return top_name
        return "/".join([top_name] + [element.inst().cell.name for element in shapes.path()])

    return find


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stand", type=float, default=1.1)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("layout")
    args = parser.parse_args()
    label = f"antenna_gds {args.top}"
    try:
        os.makedirs(args.out, exist_ok=True)
        deck = os.path.join(args.out, "antenna_strict.drc")
        report = os.path.join(args.out, "antenna.lyrdb")
        strict_deck(deck)
        limits = rule_limits()
        run_deck(deck, args.layout, args.top, report, os.path.join(args.out, "antenna.log"), args.timeout)
        categories, items = read_items(report)
        if categories == 0:
            raise CheckError(f"{report}: no rule categories, so the deck checked nothing")

        # Gates over a ratio limit, each with its first layer and worst ratio
        gates = {}
        others = []
        for rule, points, values in items:
            match = RATIO_RULE.match(rule)
            if not match:
                if rule not in OTHER_RULES:
                    raise CheckError(f"{report}: unknown rule {rule}")
                others.append((rule, points))
                continue
            kind, layer = match.groups()
            steps = METAL_STEPS if kind in "be" else VIA_STEPS
            if layer not in steps or steps[layer] not in values:
                raise CheckError(f"{report}: {rule} item without its ratio {steps.get(layer, layer)}")
            ratio = values[steps[layer]]
            limit = limits[kind]
            key = tuple(points)
            gate = gates.setdefault(key, {"points": points, "first": None, "worst": 0.0, "rule": rule, "limit": limit})
            position = LAYER_ORDER.index(layer)
            if gate["first"] is None or position < LAYER_ORDER.index(gate["first"]):
                gate["first"] = layer
            if ratio / limit > gate["worst"] / gate["limit"]:
                gate.update(worst=ratio, rule=rule, limit=limit)

        find = cell_finder(args.layout, args.top) if gates or others else None
        failing = 0
        standing = 0
        lines = []
        for gate in sorted(gates.values(), key=lambda gate: -gate["worst"] / gate["limit"]):
            xs = [point[0] for point in gate["points"]]
            ys = [point[1] for point in gate["points"]]
            x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            over = gate["worst"] > args.stand * gate["limit"]
            failing += over
            standing += not over
            lines.append(f"  {'MISS' if over else 'stands'} ratio {gate['worst']:.1f} against {gate['limit']:.0f} "
                         f"({gate['rule']}), first over on {gate['first']}, gate at ({x:.2f}, {y:.2f}) in {find(x, y)}")
        for rule, points in others:
            x, y = points[0]
            failing += 1
            lines.append(f"  MISS {rule} at ({x:.2f}, {y:.2f}) in {find(x, y)}")
        print(f"{label}: {categories} rules of the stricter deck on {args.layout}, {len(items)} items, "
              f"{len(gates)} gates over a ratio limit, {standing} of them within {args.stand:.2f} times it, "
              f"{len(others)} items of other rules")
        for line in lines:
            print(line)
        if failing:
            print(f"{label}: MISS {failing} over what may stand")
            return 1
        print(f"{label}: PASS")
        return 0
    except CheckError as error:
        print(f"{label}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

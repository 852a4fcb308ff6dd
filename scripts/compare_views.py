#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_views.py   Pin-level differences between two hand-off folders
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

USAGE = "scripts/compare_views.py OLD_DIR NEW_DIR [--level LEVEL ...] [--corner CORNER ...]"

LEVELS = ("rpd_part", "parana_rpd")
CORNERS = ("slow", "typ", "fast")
CLOCK_PINS = ("clk", "ring_clk")
CLOCK_TREE_PATHS = ("min_clock_tree_path", "max_clock_tree_path")

# Antenna figures that depend on the oxide model in force
MODEL_FIGURES = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
ANTENNA_FIGURES = {"ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA",
                   "ANTENNAPARTIALMETALSIDEAREA"} | MODEL_FIGURES


class ViewError(Exception):
    pass


def numbers(path, line, texts):
    try:
        return tuple(float(text) for text in texts)
    except ValueError:
        raise ViewError(f"{path}:{line}: not a number in {' '.join(texts)}") from None


def figure(value):
    return "none" if value is None else f"{value:g}"


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Pin:
    def __init__(self):
        self.attributes = {}
        self.antenna = {}
        self.shapes = set()


class Macro:
    def __init__(self, name):
        self.name = name
        self.attributes = {"ORIGIN": "0 0"}
        self.pins = {}
        self.obstructions = {}


# Statements end in a semicolon; block headers (MACRO, PIN, PORT, OBS,
# UNITS) and END lines do not. Every statement must be one that the parser
# knows in the block where it stands.
def read_lef(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing file {path}")
    macros = {}
    stack = []
    macro = pin = pin_name = layer = model = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, start=1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        parts = [part.strip() for part in text.split(";")]
        statements = [(part, True) for part in parts[:-1]] + ([(parts[-1], False)] if parts[-1] else [])
        for statement, closed in statements:
            words = statement.split()
            if not words:
                raise ViewError(f"{path}:{number}: empty statement: {raw}")
            keyword = words[0]
            block = stack[-1] if stack else "LIBRARY"
            bad = ViewError(f"{path}:{number}: unparsed line in {block}: {raw.strip()}")

            # Block ends
            if keyword == "END" and not closed:
                if not stack and words[1:] == ["LIBRARY"]:
                    continue
                if not stack:
                    raise bad
                if block in ("PORT", "OBS") and len(words) == 1:
                    stack.pop()
                    layer = None
                elif block == "UNITS" and words[1:] == ["UNITS"]:
                    stack.pop()
                elif block == "PIN" and words[1:] == [pin_name]:
                    stack.pop()
                    pin = pin_name = model = None
                elif block == "MACRO" and words[1:] == [macro.name]:
                    stack.pop()
                    macro = None
                else:
                    raise bad
                continue

            # Block headers
            if not closed:
                if block == "LIBRARY" and keyword == "MACRO" and len(words) == 2:
                    macro = macros.setdefault(words[1], Macro(words[1]))
                    stack.append("MACRO")
                elif block == "LIBRARY" and words == ["UNITS"]:
                    stack.append("UNITS")
                elif block == "MACRO" and keyword == "PIN" and len(words) == 2:
                    if words[1] in macro.pins:
                        raise ViewError(f"{path}:{number}: pin {words[1]} defined twice")
                    pin_name = words[1]
                    pin = macro.pins[pin_name] = Pin()
                    stack.append("PIN")
                elif block == "MACRO" and words == ["OBS"]:
                    stack.append("OBS")
                elif block == "PIN" and words == ["PORT"]:
                    stack.append("PORT")
                else:
                    raise bad
                continue

            # Statements
            if block == "LIBRARY" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 2:
                continue
            if block == "UNITS" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                continue
            if block == "MACRO":
                if keyword in ("CLASS", "SYMMETRY", "FOREIGN", "SITE") and len(words) >= 2:
                    macro.attributes[keyword] = " ".join(words[1:])
                elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    width, height = numbers(path, number, [words[1], words[3]])
                    macro.attributes["SIZE"] = f"{width:g} BY {height:g}"
                elif keyword == "ORIGIN" and len(words) == 3:
                    x, y = numbers(path, number, words[1:])
                    macro.attributes["ORIGIN"] = f"{x:g} {y:g}"
                else:
                    raise bad
                continue
            if block == "PIN":
                if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                    pin.attributes[keyword] = words[1]
                elif keyword == "ANTENNAMODEL" and len(words) == 2:
                    model = words[1]
                elif keyword in ANTENNA_FIGURES and len(words) in (2, 4) and (len(words) == 2 or words[2] == "LAYER"):
                    name = keyword if keyword not in MODEL_FIGURES else f"{keyword} {model or 'OXIDE1'}"
                    key = (name, words[3] if len(words) == 4 else "")
                    pin.antenna[key] = numbers(path, number, [words[1]])[0]
                else:
                    raise bad
                continue
            if block in ("PORT", "OBS"):
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 5 and layer is not None:
                    rect = " ".join(f"{value:.3f}" for value in numbers(path, number, words[1:]))
                    if block == "PORT":
                        pin.shapes.add((layer, rect))
                    else:
                        macro.obstructions.setdefault(layer, set()).add(rect)
                elif block == "PORT" and keyword == "CLASS" and len(words) == 2:
                    continue
                else:
                    raise bad
                continue
            raise bad
    if stack:
        raise ViewError(f"{path}: {stack[-1]} not closed at the end of the file")
    if not macros:
        raise ViewError(f"{path}: no MACRO")
    return macros


def compare_lef(name, old_path, new_path):
    old_macros = read_lef(old_path)
    new_macros = read_lef(new_path)
    lines = []
    counts = {"pins": 0, "added": 0, "removed": 0, "moved": 0, "changed": 0, "antenna": 0}

    def report(text):
        lines.append(f"{name}: {text}")

    for macro_name in sorted(set(old_macros) | set(new_macros)):
        if macro_name not in new_macros or macro_name not in old_macros:
            report(f"macro {macro_name} {'removed' if macro_name not in new_macros else 'added'}")
            continue
        old = old_macros[macro_name]
        new = new_macros[macro_name]
        for key in sorted(set(old.attributes) | set(new.attributes)):
            if old.attributes.get(key) != new.attributes.get(key):
                report(f"macro {macro_name} {key} {old.attributes.get(key)} -> {new.attributes.get(key)}")

        for pin_name in sorted(set(old.pins) | set(new.pins)):
            if pin_name not in new.pins:
                report(f"pin {pin_name} removed")
                counts["removed"] += 1
                continue
            if pin_name not in old.pins:
                report(f"pin {pin_name} added, {new.pins[pin_name].attributes.get('DIRECTION')} "
                       f"{new.pins[pin_name].attributes.get('USE')}")
                counts["added"] += 1
                continue
            counts["pins"] += 1
            old_pin = old.pins[pin_name]
            new_pin = new.pins[pin_name]
            for key in sorted(set(old_pin.attributes) | set(new_pin.attributes)):
                if old_pin.attributes.get(key) != new_pin.attributes.get(key):
                    report(f"pin {pin_name} {key} {old_pin.attributes.get(key)} -> {new_pin.attributes.get(key)}")
                    counts["changed"] += 1

            # Shapes by layer
            if old_pin.shapes != new_pin.shapes:
                counts["moved"] += 1
                for layer in sorted({shape[0] for shape in old_pin.shapes ^ new_pin.shapes}):
                    gone = sorted(rect for shape_layer, rect in old_pin.shapes - new_pin.shapes if shape_layer == layer)
                    came = sorted(rect for shape_layer, rect in new_pin.shapes - old_pin.shapes if shape_layer == layer)
                    report(f"pin {pin_name} {layer} RECT {', '.join(gone) or 'none'} -> {', '.join(came) or 'none'}")

            # Antenna figures
            keys = sorted(set(old_pin.antenna) | set(new_pin.antenna))
            changed = [key for key in keys if old_pin.antenna.get(key) != new_pin.antenna.get(key)]
            if changed:
                counts["antenna"] += 1
            for key in changed:
                label = " ".join(part for part in key if part)
                report(f"pin {pin_name} {label} {figure(old_pin.antenna.get(key))} -> "
                       f"{figure(new_pin.antenna.get(key))}")

        for layer in sorted(set(old.obstructions) | set(new.obstructions)):
            old_rects = old.obstructions.get(layer, set())
            new_rects = new.obstructions.get(layer, set())
            if old_rects != new_rects:
                report(f"OBS {layer}: {len(old_rects - new_rects)} rectangles removed, "
                       f"{len(new_rects - old_rects)} added, {len(old_rects & new_rects)} kept")

    summary = (f"{name}: {counts['pins']} pins compared, {counts['added']} added, {counts['removed']} removed, "
               f"{counts['moved']} with other shapes, {counts['changed']} direction or use changes, "
               f"{counts['antenna']} with other antenna figures, {len(lines)} differences")
    return lines, summary


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument
        self.attributes = {}
        self.complex = []
        self.children = []


GROUP_OPEN = re.compile(r"^(\w+)\s*\(([^()]*)\)\s*\{$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;?$")
QUOTED = re.compile(r'"([^"]*)"')


# One statement a line: a group opening or closing, or a simple or complex
# attribute. A line ending in a backslash goes on with the next, and block
# comments are removed first. The semicolon is optional, since OpenSTA
# writes a cell's area without one.
def read_liberty(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    root = None
    stack = []
    pending = ""
    start = 0
    in_comment = False
    for number, raw in enumerate(lines, start=1):
        text = raw
        if in_comment:
            if "*/" not in text:
                continue
            text = text.split("*/", 1)[1]
            in_comment = False
        text = re.sub(r"/\*.*?\*/", "", text)
        if "/*" in text:
            text, in_comment = text.split("/*", 1)[0], True
        text = text.strip()
        if text.endswith("\\"):
            if not pending:
                start = number
            pending += text[:-1] + " "
            continue
        if pending:
            text, pending = pending + text, ""
        else:
            start = number
        if not text:
            continue

        opening = GROUP_OPEN.match(text)
        if opening:
            group = Group(opening.group(1), opening.group(2).strip().strip('"'))
            if stack:
                stack[-1].children.append(group)
            elif root is None and group.kind == "library":
                root = group
            else:
                raise ViewError(f"{path}:{start}: group outside the library: {text}")
            stack.append(group)
            continue
        if text in ("}", "};"):
            if not stack:
                raise ViewError(f"{path}:{start}: unmatched closing brace")
            stack.pop()
            continue
        if not stack:
            raise ViewError(f"{path}:{start}: unparsed line outside the library: {text}")
        simple = SIMPLE.match(text)
        if simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
            continue
        complex_attribute = COMPLEX.match(text)
        if complex_attribute:
            stack[-1].complex.append((complex_attribute.group(1), complex_attribute.group(2)))
            continue
        raise ViewError(f"{path}:{start}: unparsed line: {raw.strip()}")
    if in_comment or pending or stack or root is None:
        raise ViewError(f"{path}: the file ends inside a comment, a continued line or a group")
    return root


def table_range(path, group):
    values = []
    for name, argument in group.complex:
        if name != "values":
            continue
        for row in QUOTED.findall(argument):
            for text in row.split(","):
                try:
                    values.append(float(text))
                except ValueError:
                    raise ViewError(f"{path}: {group.kind} holds a value that is not a number: {text}") from None
    if not values:
        raise ViewError(f"{path}: table {group.kind} has no values")
    return min(values), max(values)


# Pins of the cell with their attributes and timing arcs. An arc is named by
# its pin, related pin, timing type and condition, and holds the range of
# each of its tables.
def liberty_pins(path):
    root = read_liberty(path)
    cells = [group for group in root.children if group.kind == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = {}
    containers = [cell] + [group for group in cell.children if group.kind in ("bus", "bundle")]
    for container in containers:
        for group in container.children:
            if group.kind != "pin":
                continue
            arcs = {}
            for timing in group.children:
                if timing.kind != "timing":
                    continue
                key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("when", ""))
                tables = {table.kind: table_range(path, table) for table in timing.children}
                if key in arcs:
                    raise ViewError(f"{path}: pin {group.argument} has two arcs {' '.join(part for part in key if part)}")
                arcs[key] = tables
            pins[group.argument] = (group.attributes, arcs)
    library = dict(root.attributes)
    for name, argument in root.complex:
        library[name] = argument
    return library, cell.attributes, pins


def range_text(pair):
    if pair is None:
        return "none"
    return f"{pair[0]:g}" if pair[0] == pair[1] else f"{pair[0]:g} .. {pair[1]:g}"


def differs(old, new, tolerance):
    if old is None or new is None:
        return old is not new
    return any(abs(a - b) > tolerance for a, b in zip(old, new))


def compare_liberty(name, old_path, new_path, tolerance):
    old_library, old_cell, old_pins = liberty_pins(old_path)
    new_library, new_cell, new_pins = liberty_pins(new_path)
    lines = []
    counts = {"pins": 0, "added": 0, "removed": 0, "capacitance": 0, "arcs": 0, "arcs_added": 0,
              "arcs_removed": 0, "arcs_changed": 0, "tree_paths": 0, "tree_paths_changed": 0, "differences": 0}

    def report(text, difference=True):
        lines.append(f"{name}: {text}")
        counts["differences"] += difference

    for key in sorted(set(old_library) | set(new_library)):
        if old_library.get(key) != new_library.get(key):
            report(f"library {key} {old_library.get(key)} -> {new_library.get(key)}")
    for key in sorted(set(old_cell) | set(new_cell)):
        if old_cell.get(key) != new_cell.get(key):
            report(f"cell {key} {old_cell.get(key)} -> {new_cell.get(key)}")

    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            report(f"pin {pin} removed")
            counts["removed"] += 1
            continue
        if pin not in old_pins:
            report(f"pin {pin} added, {new_pins[pin][0].get('direction')}, capacitance "
                   f"{new_pins[pin][0].get('capacitance')}")
            counts["added"] += 1
            continue
        counts["pins"] += 1
        old_attributes, old_arcs = old_pins[pin]
        new_attributes, new_arcs = new_pins[pin]
        old_cap = old_attributes.get("capacitance")
        new_cap = new_attributes.get("capacitance")
        if pin in CLOCK_PINS or old_cap != new_cap:
            report(f"pin {pin} capacitance {old_cap} -> {new_cap}{'' if old_cap != new_cap else ', unchanged'}",
                   old_cap != new_cap)
            if old_cap != new_cap:
                counts["capacitance"] += 1
        for key in sorted(set(old_attributes) | set(new_attributes)):
            if key != "capacitance" and old_attributes.get(key) != new_attributes.get(key):
                report(f"pin {pin} {key} {old_attributes.get(key)} -> {new_attributes.get(key)}")

        # Clock-tree paths
        # Every one is listed, changed or not and whatever the tolerance, and
        # counted apart from the other arcs, so that a view whose figures
        # were rewritten shows its other arcs unchanged.
        for arc in sorted(key for key in set(old_arcs) | set(new_arcs) if key[1] in CLOCK_TREE_PATHS):
            old_tables = old_arcs.get(arc, {})
            new_tables = new_arcs.get(arc, {})
            texts = []
            changed = arc not in old_arcs or arc not in new_arcs
            for table in sorted(set(old_tables) | set(new_tables), key=lambda name: (name != "cell_rise", name)):
                old_range = old_tables.get(table)
                new_range = new_tables.get(table)
                texts.append(f"{table} {range_text(old_range)} -> {range_text(new_range)}")
                changed |= old_range != new_range
            counts["tree_paths"] += 1
            counts["tree_paths_changed"] += changed
            report(f"pin {pin} {arc[1]}: {', '.join(texts)}{'' if changed else ', unchanged'}", changed)

        # Timing arcs
        for arc in sorted(set(old_arcs) | set(new_arcs)):
            if arc[1] in CLOCK_TREE_PATHS:
                continue
            label = f"pin {pin} arc {' '.join(part for part in arc if part)}"
            counts["arcs"] += 1
            if arc not in new_arcs:
                report(f"{label} removed")
                counts["arcs_removed"] += 1
                continue
            if arc not in old_arcs:
                report(f"{label} added: " + ", ".join(f"{table} {range_text(value)}"
                                                      for table, value in sorted(new_arcs[arc].items())))
                counts["arcs_added"] += 1
                continue
            changed = False
            for table in sorted(set(old_arcs[arc]) | set(new_arcs[arc])):
                old_range = old_arcs[arc].get(table)
                new_range = new_arcs[arc].get(table)
                if differs(old_range, new_range, tolerance):
                    report(f"{label} {table} {range_text(old_range)} -> {range_text(new_range)}")
                    changed = True
            counts["arcs_changed"] += changed

    clocks = ", ".join(f"{pin} {new_pins[pin][0].get('capacitance')} pF" for pin in CLOCK_PINS if pin in new_pins)
    summary = (f"{name}: {counts['pins']} pins compared, {counts['added']} added, {counts['removed']} removed, "
               f"{counts['capacitance']} capacitance changes; {counts['arcs']} arcs besides the clock-tree paths, "
               f"{counts['arcs_added']} added, {counts['arcs_removed']} removed, {counts['arcs_changed']} changed; "
               f"{counts['tree_paths']} clock-tree paths, {counts['tree_paths_changed']} changed; new {clocks}; "
               f"{counts['differences']} differences")
    return lines, summary


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Pin-level differences between two hand-off folders")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--tolerance", type=float, default=0.0, help="smallest table change reported, in ns")
    arguments = parser.parse_args()
    levels = arguments.level or list(LEVELS)
    corners = arguments.corner or list(CORNERS)

    summaries = []
    try:
        for folder in (arguments.old, arguments.new):
            if not os.path.isdir(folder):
                raise ViewError(f"missing folder {folder}")
        print(f"compare_views: {arguments.old} -> {arguments.new}")
        for level in levels:
            files = [(f"{level}.lef", f"{level}.lef", compare_lef)]
            files += [(f"{level}_{corner}.lib", f"{level}_{corner}.lib", compare_liberty) for corner in corners]

            # Early models
            # A folder from before the early models gave the SoC the late one
            # for both, so the new early model is compared with that.
            if level == "parana_rpd":
                for corner in corners:
                    name = f"{level}_{corner}_early.lib"
                    old_name = name if os.path.isfile(os.path.join(arguments.old, name)) else f"{level}_{corner}.lib"
                    files.append((name, old_name, compare_liberty))

            for name, old_name, compare in files:
                extra = (arguments.tolerance,) if compare is compare_liberty else ()
                label = name if old_name == name else f"{old_name} -> {name}"
                lines, summary = compare(label, os.path.join(arguments.old, old_name),
                                         os.path.join(arguments.new, name), *extra)
                for line in lines:
                    print(f"  {line}")
                summaries.append(summary)
    except ViewError as error:
        print(f"compare_views: FAIL, {error}")
        return 1
    print()
    for summary in summaries:
        print(f"compare_views {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

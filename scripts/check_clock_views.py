#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_clock_views.py   Liberty clock-tree paths against the flat tree
# ------------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import ViewError, read_liberty  # noqa: E402

USAGE = ("scripts/check_clock_views.py check (--views DIR | --views-table FILE) --figures FILE ...\n"
         "       scripts/check_clock_views.py excerpt (--views DIR | --figures FILE ...) --out FILE [--source TEXT]")

LEVELS = ("parana_rpd", "rpd_part")
CLOCKS = ("clk", "ring_clk")
EDGES = ("rise", "fall")
CORNERS = ("slow", "typ", "fast")
TOLERANCE = 0.010


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Each key is (level, clock, edge, corner) and each value (min, max) in ns.

# The clock pin's min_clock_tree_path and max_clock_tree_path arcs, each
# with one scalar rise and fall value. A missing pin, arc or value, or a
# second arc of the same kind, fails.
def liberty_figures(path, level, corner):
    root = read_liberty(path)
    cells = [group for group in root.children if group.kind == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected one")
    pins = {group.argument: group for group in cells[0].children if group.kind == "pin"}
    figures = {}
    for clock in CLOCKS:
        if clock not in pins:
            raise ViewError(f"{path}: no pin {clock}")
        arcs = {}
        for timing in pins[clock].children:
            kind = timing.attributes.get("timing_type") if timing.kind == "timing" else None
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind in arcs:
                raise ViewError(f"{path}: pin {clock} has two {kind} arcs")
            values = {}
            for table in timing.children:
                entries = [argument for name, argument in table.complex if name == "values"]
                if table.argument != "scalar" or len(entries) != 1:
                    raise ViewError(f"{path}: pin {clock} {kind} {table.kind} is not one scalar value")
                try:
                    values[table.kind] = float(entries[0].strip().strip('"'))
                except ValueError:
                    raise ViewError(f"{path}: pin {clock} {kind} {table.kind} is not a number: {entries[0]}") from None
            if set(values) != {"cell_rise", "cell_fall"}:
                raise ViewError(f"{path}: pin {clock} {kind} has {', '.join(sorted(values)) or 'no tables'}, "
                                f"expected cell_rise and cell_fall")
            arcs[kind] = values
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind not in arcs:
                raise ViewError(f"{path}: pin {clock} has no {kind} arc")
        for edge in EDGES:
            figures[(level, clock, edge, corner)] = (arcs["min_clock_tree_path"][f"cell_{edge}"],
                                                    arcs["max_clock_tree_path"][f"cell_{edge}"])
    return figures


def views_figures(folder):
    figures = {}
    for level in LEVELS:
        for corner in CORNERS:
            path = os.path.join(folder, f"{level}_{corner}.lib")
            if not os.path.isfile(path):
                raise ViewError(f"missing file {path}")
            figures.update(liberty_figures(path, level, corner))
    return figures


# The top's early model at each corner must carry the late model's
# clock-tree paths exactly, so its misses are counted with the others.
def early_check(folder):
    lines = []
    misses = []
    for corner in CORNERS:
        late = liberty_figures(os.path.join(folder, f"parana_rpd_{corner}.lib"), "parana_rpd", corner)
        path = os.path.join(folder, f"parana_rpd_{corner}_early.lib")
        if not os.path.isfile(path):
            raise ViewError(f"missing file {path}")
        early = liberty_figures(path, "parana_rpd", corner)
        found = []
        for key in sorted(late):
            for side, index in (("min", 0), ("max", 1)):
                if early[key][index] != late[key][index]:
                    found.append(f"{key[1]} {key[2]} {side} {early[key][index]:.5f} against {late[key][index]:.5f} ns")
        lines.append(f"  parana_rpd early model {corner}: "
                     + ("MISS " + ", ".join(found) if found else "clock-tree paths equal to the late model's"))
        misses += [f"parana_rpd early model {corner} {text}" for text in found]
    return lines, misses


# A table with a header line naming at least level, clock, edge, corner,
# min_ns and max_ns, separated by tabs. Lines that start with # are
# comments. A key given twice fails.
def table_figures(paths):
    figures = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ViewError(f"missing file {path}")
        header = None
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if header is None:
                    header = fields
                    missing = {"level", "clock", "edge", "corner", "min_ns", "max_ns"} - set(header)
                    if missing:
                        raise ViewError(f"{path}:{number}: header lacks {', '.join(sorted(missing))}")
                    continue
                if len(fields) != len(header):
                    raise ViewError(f"{path}:{number}: unparsed line: {line.strip()}")
                row = dict(zip(header, fields))
                key = (row["level"], row["clock"], row["edge"], row["corner"])
                if key[0] not in LEVELS or key[1] not in CLOCKS or key[2] not in EDGES or key[3] not in CORNERS:
                    raise ViewError(f"{path}:{number}: unknown level, clock, edge or corner: {line.strip()}")
                if key in figures:
                    raise ViewError(f"{path}:{number}: {' '.join(key)} given twice")
                try:
                    figures[key] = (float(row["min_ns"]), float(row["max_ns"]))
                except ValueError:
                    raise ViewError(f"{path}:{number}: not a number: {line.strip()}") from None
        if header is None:
            raise ViewError(f"{path}: no header line")
    return figures


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Every level, clock, edge and corner must be in both inputs. The views'
# minimum and maximum must each come within the tolerance of the flat
# tree's, the minimum may not exceed the maximum, and each falls from the
# slow to the typical to the fast corner.
def check(views, flat, tolerance):
    misses = []
    lines = []
    for level in LEVELS:
        for clock in CLOCKS:
            for edge in EDGES:
                for corner in CORNERS:
                    key = (level, clock, edge, corner)
                    for name, source in (("views", views), ("flat tree", flat)):
                        if key not in source:
                            raise ViewError(f"the {name} give no figures for {' '.join(key)}")
                    low, high = views[key]
                    flat_low, flat_high = flat[key]
                    found = []
                    for side, value, reference in (("min", low, flat_low), ("max", high, flat_high)):
                        if abs(value - reference) > tolerance + 1e-9:
                            found.append(f"{side} {value - reference:+.3f} ns from the flat tree")
                    if low > high:
                        found.append("min above max")
                    lines.append(f"  {level} {clock} {edge} {corner}: views {low:.3f} to {high:.3f} ns, "
                                 f"flat {flat_low:.3f} to {flat_high:.3f} ns"
                                 + (": MISS " + ", ".join(found) if found else ""))
                    misses += [f"{level} {clock} {edge} {corner} {text}" for text in found]
                for side, index in (("min", 0), ("max", 1)):
                    values = [views[(level, clock, edge, corner)][index] for corner in CORNERS]
                    if not all(earlier > later for earlier, later in zip(values, values[1:])):
                        text = ", ".join(f"{corner} {value:.3f}" for corner, value in zip(CORNERS, values))
                        lines.append(f"  {level} {clock} {edge}: MISS {side} not falling from slow to fast ({text})")
                        misses.append(f"{level} {clock} {edge} {side} not falling from slow to fast")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Liberty clock-tree paths against the flat tree")
    parser.add_argument("action", choices=("check", "excerpt"))
    parser.add_argument("--views", help="folder of LEVEL_CORNER.lib files")
    parser.add_argument("--views-table", help="table of the views' figures, as excerpt writes it")
    parser.add_argument("--figures", nargs="+", default=[], help="tables of the flat tree's figures")
    parser.add_argument("--out", help="table that excerpt writes")
    parser.add_argument("--source", help="origin named in the excerpt's first line")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="in ns")
    arguments = parser.parse_args()

    try:
        if arguments.action == "excerpt":
            if not arguments.out or bool(arguments.views) == bool(arguments.figures):
                parser.error("excerpt takes --out and either --views or --figures")
            if arguments.views:
                figures, source = views_figures(arguments.views), f"the Liberty views in {arguments.views}"
            else:
                figures, source = table_figures(arguments.figures), "the flat tree's tables " + ", ".join(
                    os.path.basename(path) for path in arguments.figures)
            with open(arguments.out, "w") as handle:
                handle.write(f"# Generated by scripts/check_clock_views.py excerpt (make clock-views-cases) from "
                             f"{arguments.source or source}\n")
                handle.write("level\tclock\tedge\tcorner\tmin_ns\tmax_ns\n")
                for key in sorted(figures, key=lambda key: (LEVELS.index(key[0]), CLOCKS.index(key[1]),
                                                            EDGES.index(key[2]), CORNERS.index(key[3]))):
                    handle.write("\t".join(key) + f"\t{figures[key][0]:.5f}\t{figures[key][1]:.5f}\n")
            print(f"check_clock_views: {len(figures)} rows written to {arguments.out}")
            return 0

        if bool(arguments.views) == bool(arguments.views_table) or not arguments.figures:
            parser.error("check takes --figures and either --views or --views-table")
        views = views_figures(arguments.views) if arguments.views else table_figures([arguments.views_table])
        lines, misses = check(views, table_figures(arguments.figures), arguments.tolerance)
        if arguments.views:
            early_lines, early_misses = early_check(arguments.views)
            lines += early_lines
            misses += early_misses
    except (ViewError, OSError) as error:
        print(f"check_clock_views: FAIL, {error}")
        return 1

    for line in lines:
        print(line)
    verdict = "PASS" if not misses else "FAIL"
    count = len(LEVELS) * len(CLOCKS) * len(EDGES) * len(CORNERS)
    print(f"check_clock_views: {count} minimum and maximum pairs of both levels against the flat tree within "
          f"{arguments.tolerance * 1000:.0f} ps, "
          f"min at most max, slow over typical over fast"
          + (", the top's early models equal to its late ones" if arguments.views else "")
          + f": {len(misses)} misses: {verdict}")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())

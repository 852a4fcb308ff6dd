#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py   Clock-tree and spare-cell shares of a level's power
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

USAGE = ("scripts/power_breakdown.py --report REPORT.json --instances INSTANCES.tsv --inventory CLOCK_INVENTORY.tsv "
         "[--spares CLOCK_SPARES.tsv] [--own-limit MW]")

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
INVENTORY_COLUMNS = ["instance", "master", "clock", "depth", "gated", "input_cap_ff", "wire_um", "load_cap_ff", "fanout",
                     "flip_flop_sinks", "spare_sinks", "sram_sinks", "partition_sinks", "origin"]
SPARE_COLUMNS = ["instance", "master", "clock", "depth", "gated", "driver", "driver_origin"]

# Cell groups outside the tree, by master or instance name
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
FLIP_FLOP = re.compile(r"^sg13g2_\w*df")
SRAM = re.compile(r"^RM_IHPSG13_")
HOLD_BUFFER = re.compile(r"^hold\d*$")
SPARE = re.compile(r"^spare_(?:\d+_(\w+?)(?:_\d+)?$)?")
PARTITION = "rpd_part"


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lines(path, columns, empty=False):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing input {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise BreakdownError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BreakdownError(f"{path}:{number}: unparsed line: {line}")
        rows.append((number, fields))
    if not rows and not empty:
        raise BreakdownError(f"{path}: no rows")
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{path}:{line}: not a number: {text}") from None


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def report_figures(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing input {path}")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise BreakdownError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise BreakdownError(f"{path}: no figure {name}")
        values[name] = float(value)
    return report.get("name", "?"), values


# Power in mW of every instance: internal, switching, total
def instance_power(path):
    power = {}
    for line, fields in read_lines(path, INSTANCE_COLUMNS):
        name = plain(fields[0])
        if name in power:
            raise BreakdownError(f"{path}:{line}: instance {name} listed twice")
        internal, switching, leakage, total = (number(path, line, text) * 1e3 for text in fields[2:])
        power[name] = (fields[1], internal, switching, total)
    return power


def inventory_cells(path):
    cells = []
    for line, fields in read_lines(path, INVENTORY_COLUMNS):
        if fields[4] not in ("0", "1"):
            raise BreakdownError(f"{path}:{line}: gated is neither 0 nor 1: {fields[4]}")
        cells.append((line, plain(fields[0]), fields[1], fields[2], fields[4] == "1", fields[13]))
    return cells


# Spare flip-flops that the inventory found on the trees, which may be none
def spare_sinks(path):
    return {plain(fields[0]) for _, fields in read_lines(path, SPARE_COLUMNS, empty=True)}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def group_rows(groups, level_power, own_power):
    rows = []
    totals = [0, 0.0, 0.0, 0.0]
    for key in sorted(groups):
        count, internal, switching, total = groups[key]
        rows.append(list(key) + [count, f"{internal:.3f}", f"{switching:.3f}", f"{total:.3f}",
                                 f"{100.0 * total / level_power:.2f}", f"{100.0 * total / own_power:.2f}"])
        totals = [totals[0] + count, totals[1] + internal, totals[2] + switching, totals[3] + total]
    rows.append(["total"] + [""] * (len(next(iter(groups))) - 1) +
                [totals[0], f"{totals[1]:.3f}", f"{totals[2]:.3f}", f"{totals[3]:.3f}",
                 f"{100.0 * totals[3] / level_power:.2f}", f"{100.0 * totals[3] / own_power:.2f}"])
    return rows, totals


def add(groups, key, internal, switching, total):
    count, internal_sum, switching_sum, total_sum = groups.get(key, (0, 0.0, 0.0, 0.0))
    groups[key] = (count + 1, internal_sum + internal, switching_sum + switching, total_sum + total)


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Clock-tree share of a level's sign-off power")
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--spares", help="the inventory's clock_spares.tsv, by default beside the inventory")
    parser.add_argument("--own-limit", type=float, help="limit in mW of the level's own share")
    arguments = parser.parse_args()
    spares_path = arguments.spares or os.path.join(os.path.dirname(arguments.inventory), "clock_spares.tsv")

    try:
        name, figures = report_figures(arguments.report)
        power = instance_power(arguments.instances)
        cells = inventory_cells(arguments.inventory)
        sinks = spare_sinks(spares_path)

        # Tree cells, matched by name and master
        tree = {}
        branches = {}
        for line, instance, master, clock, gated, origin in cells:
            if instance not in power:
                raise BreakdownError(f"{arguments.inventory}:{line}: {instance} is not in {arguments.instances}")
            cell, internal, switching, total = power[instance]
            if cell != master:
                raise BreakdownError(f"{arguments.inventory}:{line}: {instance} is {master} here and {cell} in "
                                     f"{arguments.instances}")
            add(tree, (clock, origin, master), internal, switching, total)
            add(branches, (clock, "gated" if gated else "free", master), internal, switching, total)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL, {error}")
        return 1

    # The top's table lists each partition at zero, with its power in the
    # partition's own run, so the level's own share leaves them out.
    level_power = figures["power_mw"]
    partitions = [entry for entry in power.values() if entry[0] == PARTITION]
    own_power = sum(entry[3] for entry in power.values() if entry[0] != PARTITION)

    # Spare cells by kind, and their flip-flops against the trees' spare sinks
    spares = {}
    spare_flops = set()
    for instance, (cell, internal, switching, total) in power.items():
        match = SPARE.match(instance)
        if match:
            add(spares, (match.group(1) or "?", cell), internal, switching, total)
            if FLIP_FLOP.match(cell):
                spare_flops.add(instance)
    unreached = sorted(spare_flops - sinks)
    unlisted = sorted(sinks - spare_flops)
    if unreached or unlisted:
        print(f"power_breakdown: FAIL, the power table has {len(spare_flops)} spare flip-flops and {spares_path} "
              f"{len(sinks)}; {len(unreached)} not on a tree{' (' + unreached[0] + ')' if unreached else ''}, "
              f"{len(unlisted)} not in the power table{' (' + unlisted[0] + ')' if unlisted else ''}")
        return 1

    # Clock gates, flip-flops, SRAMs and hold buffers
    others = {}
    for instance, (cell, internal, switching, total) in power.items():
        if SPARE.match(instance):
            continue
        if CLOCK_GATE.match(cell):
            group = "clock gate"
        elif FLIP_FLOP.match(cell):
            group = "flip-flop"
        elif SRAM.match(cell):
            group = "SRAM"
        elif HOLD_BUFFER.match(instance):
            group = "hold buffer"
        else:
            continue
        add(others, (group, cell), internal, switching, total)
    gates_in_tree = sum(tree[entry][0] for entry in tree if entry[1] == "clock_gate")
    gates_listed = sum(others[entry][0] for entry in others if entry[0] == "clock gate")

    print(f"Power of {name}, from {arguments.report}, {arguments.instances} and {arguments.inventory}.")
    print()
    rows = [[figure, f"{figures[figure]:.3f}", f"{100.0 * figures[figure] / level_power:.2f}"] for figure in FIGURES]
    print(rst_table("The sign-off power check's figures:", ["Figure", "mW", "% of power_mw"], rows))

    share_header = ["Count", "Internal mW", "Switching mW", "Total mW", "% of power_mw", "% of instances"]
    rows, tree_total = group_rows(tree, level_power, own_power)
    print(rst_table("The clock trees by clock, origin and master:", ["Clock", "Origin", "Master"] + share_header, rows))
    rows, _ = group_rows(branches, level_power, own_power)
    print(rst_table("The clock trees by branch, behind a clock gate (gated) or not (free), and master:",
                    ["Clock", "Branch", "Master"] + share_header, rows))
    if not others:
        print("power_breakdown: FAIL, no clock gate, flip-flop, SRAM or hold buffer in the instance table")
        return 1
    rows, _ = group_rows(others, level_power, own_power)
    print(rst_table("Clock gates, flip-flops, SRAMs and hold buffers by master, spare cells left out:",
                    ["Group", "Master"] + share_header, rows))
    spare_total = [0, 0.0, 0.0, 0.0]
    if spares:
        rows, spare_total = group_rows(spares, level_power, own_power)
        print(rst_table("Spare cells by kind and master:", ["Kind", "Master"] + share_header, rows))

    print(f"Instance table total {own_power:.3f} mW without {len(partitions)} partitions against power_mw "
          f"{level_power:.3f} mW; clock trees {tree_total[0]} cells, {tree_total[3]:.3f} mW against clock_power_mw "
          f"{figures['clock_power_mw']:.3f} mW; clock gates {gates_in_tree} in the trees, {gates_listed} in the "
          f"instance table; spare cells {spare_total[0]}, {len(spare_flops)} of them flip-flops on the trees, "
          f"{spare_total[3]:.3f} mW.")
    if arguments.own_limit is not None:
        passed = own_power <= arguments.own_limit
        print(f"power_breakdown {name}: own share {own_power:.3f} mW, limit {arguments.own_limit:.3f} mW: "
              f"{'PASS' if passed else 'FAIL'}")
        if not passed:
            print(f"  MISS own share {own_power - arguments.own_limit:.3f} mW over the limit")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_buffers.py   Hold-buffer count of a final netlist against a limit
# ------------------------------------------------------------------------------

"""Usage: scripts/hold_buffers.py --netlist FINAL.v --module NAME --limit COUNT

Counts the instances that the flow's hold repair inserted (OpenROAD names
them holdN) in one module of a final netlist, by master, and fails when
there are more than the limit. Spare buffers (prefix spare_) are counted
apart and never as hold buffers.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")


def fail(text):
    print(f"hold_buffers: FAIL, {text}")
    sys.exit(1)


def count(path, module):
    masters = collections.Counter()
    spares = collections.Counter()
    inside = False
    seen = False
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:2] == ["module", module] or (words[:1] == ["module"] and len(words) > 1 and words[1].split("(")[0] == module):
            inside = True
            seen = True
            continue
        if inside and words[:1] == ["endmodule"]:
            inside = False
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if not match:
            continue
        name = match.group(2).strip().lstrip("\\")
        if name.startswith("spare_"):
            if match.group(1).startswith("sg13g2_buf_"):
                spares[match.group(1)] += 1
        elif re.fullmatch(r"hold\d+", name):
            masters[match.group(1)] += 1
    if not seen:
        fail(f"no module {module} in {path}")
    return masters, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--limit", required=True, type=int)
    arguments = parser.parse_args()

    masters, spares = count(arguments.netlist, arguments.module)
    total = sum(masters.values())
    detail = ", ".join(f"{number} {master}" for master, number in sorted(masters.items())) or "none"
    spare_detail = ", ".join(f"{number} {master}" for master, number in sorted(spares.items())) or "none"
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    print(f"hold_buffers {arguments.module}: {total} hold buffers ({detail}), limit {arguments.limit}, "
          f"spare buffers apart ({spare_detail}): {verdict}")
    if total > arguments.limit:
        print(f"  MISS {total - arguments.limit} hold buffers over the limit in {arguments.netlist}")
        sys.exit(1)


if __name__ == "__main__":
    main()

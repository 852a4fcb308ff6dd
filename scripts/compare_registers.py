#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_registers.py   Flip-flops added and removed between two netlists
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Synthesis names each flip-flop after the register bit that it drives and
# appends the Yosys cell kind ($_DFFE_PN0P_ and the like), which an enable
# or a reset changes. The name is compared without that suffix.
FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CLOCK = re.compile(r"\.CLK\(\s*(\\\S+|[\w\[\]]+)\s*\)")
RESET = re.compile(r"\.RESET_B\(\s*(\\\S+|[\w\[\]]+)\s*\)")
TIE_HIGH = re.compile(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def registers(path):
    with open(path) as handle:
        text = handle.read()
    high = {net.lstrip("\\") for net in TIE_HIGH.findall(text)}
    found = {}
    for master, instance, pins in FLOP.findall(text):
        name = instance.lstrip("\\").split("$")[0]
        clock = CLOCK.search(pins)
        reset = RESET.search(pins)
        reset_net = reset.group(1).lstrip("\\") if reset else "-"
        found[name] = (master,
                       clock.group(1).lstrip("\\") if clock else "-",
                       "none (tied high)" if reset_net in high else reset_net)
    if not found:
        sys.exit(f"compare_registers.py: no flip-flop in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="list flip-flops added and removed")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--added", type=int, required=True, help="expected number added")
    parser.add_argument("--removed", type=int, required=True, help="expected number removed")
    arguments = parser.parse_args()

    base = registers(arguments.base)
    changed = registers(arguments.changed)
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))

    print(f"base     {arguments.base}: {len(base)} flip-flops")
    print(f"changed  {arguments.changed}: {len(changed)} flip-flops")
    print()
    print(f"{'':8} {'register':52} {'master':18} {'clock':30} reset")
    for label, names, netlist in (("added", added, changed), ("removed", removed, base)):
        for name in names:
            master, clock, reset = netlist[name]
            print(f"{label:8} {name:52} {master:18} {clock:30} {reset}")
    print()

    failed = False
    for label, names, expected in (("added", added, arguments.added), ("removed", removed, arguments.removed)):
        status = "PASS" if len(names) == expected else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}: {len(names)} flip-flops {label}, {expected} expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

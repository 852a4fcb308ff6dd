#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_share.py   Static IR drop of both levels against the rail budget
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys
import tomllib

USAGE = "scripts/ir_share.py [--partition REPORT.json] [--top REPORT.json]"

# The specification's budget per rail, which the two levels share as their
# limit files give it.
RAIL_BUDGET_PCT = 3.0
LEVELS = ("rpd_part", "parana_rpd")
DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) % \(at most ")


class CheckError(Exception):
    pass


def level_share(level):
    path = os.path.join("signoff", f"{level}.limits.toml")
    if not os.path.isfile(path):
        raise CheckError(f"missing limits {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"{path}: no ir_drop_pct")
    return float(limits["ir_drop_pct"])


# Drop of each rail
# The sign-off report holds one item drop/NET for each supply net, and the
# solver's voltage file for each stands beside it.
def rail_drops(level, path):
    if not os.path.isfile(path):
        raise CheckError(f"missing report {path}")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path}: no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if match is None:
            raise CheckError(f"{path}: unparsed item {name}: {item.get('text', '')}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise CheckError(f"{path}: the ir check has no drop (status {check.get('status')}: {reasons or 'no item'})")
    voltage_files = glob.glob(os.path.join(os.path.dirname(path), "ir", "*.voltage.csv"))
    if len(voltage_files) < len(drops):
        raise CheckError(f"{path}: {len(drops)} rails but {len(voltage_files)} voltage files under ir/")
    return drops


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="IR drop shares of the partition and the top")
    parser.add_argument("--partition", default=os.path.join("build", "signoff", "rpd_part", "report.json"))
    parser.add_argument("--top", default=os.path.join("build", "signoff", "parana_rpd", "report.json"))
    arguments = parser.parse_args()

    try:
        shares = {level: level_share(level) for level in LEVELS}
        drops = {"rpd_part": rail_drops("rpd_part", arguments.partition),
                 "parana_rpd": rail_drops("parana_rpd", arguments.top)}
    except (CheckError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir_share: FAIL, {error}")
        return 1

    misses = 0
    for rail in sorted(set(drops["rpd_part"]) | set(drops["parana_rpd"])):
        missing = [level for level in LEVELS if rail not in drops[level]]
        if missing:
            print(f"  MISS  {rail}: no drop at {', '.join(missing)}")
            misses += 1
            continue
        partition = drops["rpd_part"][rail]
        top = drops["parana_rpd"][rail]
        total = partition + top
        passed = partition <= shares["rpd_part"] and top <= shares["parana_rpd"] and total <= RAIL_BUDGET_PCT
        misses += not passed
        print(f"  {'pass' if passed else 'MISS'}  {rail}: partition {partition:.3f}% (share {shares['rpd_part']:g}), "
              f"top {top:.3f}% (share {shares['parana_rpd']:g}), sum {total:.3f}% (budget {RAIL_BUDGET_PCT:g})")
    print(f"ir_share: {misses} rails missed: {'PASS' if misses == 0 else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

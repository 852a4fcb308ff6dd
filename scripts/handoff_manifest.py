#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py   Digests and origin of the hand-off views
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


# A sign-off report records the digest of each file that it judged. Every
# recorded layout or view that the hand-off delivers, the level's final
# database and the committed constraints must still have that digest, so
# that the views come from the judged run.
def check_report(level, source, report_path, delivered):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"handoff_manifest: cannot read the sign-off report {report_path}: {error}")
    # An ECO's configuration judges the level's cell under a name of its own,
    # which is also the name of its build folder.
    name = report.get("name")
    if report.get("top", name) != level:
        raise SystemExit(f"handoff_manifest: {report_path} is the report of {report.get('top', name)}, not {level}")
    if os.path.basename(os.path.normpath(source)) != name:
        raise SystemExit(f"handoff_manifest: {report_path} judged {name}, not the layout in {source}")
    compared = {os.path.basename(path): path for path in delivered if path.endswith((".gds", ".lef", ".lib"))}
    database = os.path.normpath(os.path.join(source, "final", f"{level}.odb"))
    suffix = os.path.join(name, "final", f"{level}.odb")
    matched = []
    for recorded, value in sorted(report.get("inputs", {}).items()):
        name = os.path.basename(recorded)
        if recorded.startswith("constraints/"):
            path = recorded
        elif recorded.endswith(".odb"):
            # An ECO's report also records its base's database, which the
            # hand-off does not deliver.
            if not os.path.normpath(recorded).endswith(os.sep + suffix):
                continue
            path = database
        elif recorded.startswith("build/") and name in compared:
            path = compared[name]
        else:
            continue
        if not os.path.isfile(path):
            raise SystemExit(f"handoff_manifest: missing file {path}")
        if digest(path) != value:
            raise SystemExit(f"handoff_manifest: {path} differs from the {recorded} that {report_path} judged")
        matched.append(name)
    if f"{level}.odb" not in matched:
        raise SystemExit(f"handoff_manifest: {report_path} records no {suffix} to compare")
    if f"{level}.gds" not in matched:
        raise SystemExit(f"handoff_manifest: {report_path} records no {level}.gds to compare")
    verdict = report.get("verdict", "no verdict")
    return f"sign-off report {report_path}, verdict {verdict}, recorded digests match for {', '.join(matched)}"


def main():
    parser = argparse.ArgumentParser(description="Hand-off manifest")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--run", default="", help="name of the run in runs/")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "SOURCE", "REPORT"),
                        help="level, its build folder and its sign-off report (repeatable)")
    parser.add_argument("--origin", action="append", default=[], metavar="FILE=FROM",
                        help="origin of a delivered file that belongs to no level (repeatable)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = sorted(name for name in os.listdir(arguments.views)
                   if os.path.isfile(os.path.join(arguments.views, name)) and
                   os.path.join(arguments.views, name) != arguments.out)
    delivered = [os.path.join(arguments.views, name) for name in names]

    commit = git("rev-parse", "HEAD").strip()
    dirty = git("status", "--porcelain").strip() != ""

    lines = ["Parana-RPD hand-off views", ""]
    lines.append(f"{'Commit':<12} {commit}" + (" (dirty: the working tree differs from this commit)" if dirty else ""))
    lines.append(f"{'Run':<12} {arguments.run or 'not named'}")
    origin = {}
    for level, source, report in arguments.level:
        lines.append(f"{level:<12} {source}, {check_report(level, source, report, delivered)}")
        origin[level] = source
    lines.append("")

    others = dict(entry.split("=", 1) for entry in arguments.origin)
    rows = []
    for name, path in zip(names, delivered):
        level = next((level for level in origin if name.startswith(level + ".") or name.startswith(level + "_")), None)
        if level:
            source = origin[level]
        elif name in others:
            source = others[name]
        else:
            raise SystemExit(f"handoff_manifest: {path} belongs to no level and has no stated origin")
        rows.append((digest(path), name, source))
    width = max(len(name) for _, name, _ in rows)
    lines.append(f"{'SHA-256':<64}  {'File':<{width}}  From")
    for value, name, source in rows:
        lines.append(f"{value}  {name:<{width}}  {source}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

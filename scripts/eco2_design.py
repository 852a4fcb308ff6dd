#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco2_design.py   ECO 2's design file from the base's
# ------------------------------------------------------------------------------

import argparse
import json
import sys

# Folders of the base that ECO 2 patches in its copy
PATCHED = ("rtl/", "tb/", "model/")


def moved(path, source):
    for folder in PATCHED:
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="write ECO 2's design file")
    parser.add_argument("--design", required=True, help="the base's design.json")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    source = arguments.source.rstrip("/")
    design["files"] = [moved(path, source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], source)

    # Every source must have moved, else the run would judge the frozen one.
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not path.startswith(source + "/"):
            sys.exit(f"eco2_design.py: {path} is not in a patched folder")

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

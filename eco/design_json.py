#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the patched source copy
# ============================================================================

import argparse
import glob
import json
import os
import sys

# Keys whose entries are source paths
SOURCE_KEYS = ("files", "inc")
BENCH_KEYS = ("files", "inc", "data")


def moved(path, root, folders):
    """The path inside the copy when it lies in one of the copied folders."""
    if path.split("/", 1)[0] in folders:
        return f"{root}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the copy, rewritten in place")
    parser.add_argument("--root", required=True, help="folder of the copy, from the project root")
    parser.add_argument("--copied", nargs="+", required=True, help="folders that the copy holds")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Paths into the copy
    changed = []
    for key in SOURCE_KEYS:
        design[key] = [moved(path, args.root, args.copied) for path in design.get(key) or []]
        changed += design[key]
    bench = design.get("bench") or {}
    for key in BENCH_KEYS:
        if key in bench:
            bench[key] = [moved(path, args.root, args.copied) for path in bench[key] or []]
            changed += bench[key]

    # Every moved pattern must name a file of the copy.
    status = 0
    inside = [path for path in changed if path.startswith(args.root + "/")]
    if not inside:
        print(f"FAIL eco_design: no source of {args.design} lies in {args.copied}")
        status = 1
    for pattern in inside:
        if not glob.glob(pattern):
            print(f"FAIL eco_design: {pattern} matches no file")
            status = 1
    if status:
        return status

    # Written aside and renamed, so that the file is never left half written
    with open(args.design + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.design + ".new", args.design)
    print(f"eco_design: {len(inside)} source patterns moved to {args.root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

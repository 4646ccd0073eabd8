#!/usr/bin/env python3
# ============================================================================
# ir_share.py : static IR drop of the levels against their shares
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import defaultdict


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rail_drops(path, root):
    """Drop in percent of each rail, from a whole sign-off run's report."""
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("ir")
    if check is None or check["status"] not in ("pass", "fail"):
        raise ValueError(f"{path}: the IR check did not run ({check['status'] if check else 'absent'})")

    # Figures of an older layout than the one in the build are no measure
    # of it.
    for name, digest in report["inputs"].items():
        if name.endswith((".def", ".gds")):
            current = os.path.join(root, name)
            if not os.path.isfile(current) or sha256(current) != digest:
                raise ValueError(f"{path} was made from another {name} than the one in the build")

    drops = {}
    for item in check["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"\s*([0-9.]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path}: no drop by rail in the IR check")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS"),
                        help="a level, its sign-off report.json and the limits file with its share of the drop")
    parser.add_argument("--total", type=float, required=True, help="limit of the sum over the levels, in percent")
    parser.add_argument("--root", default=".", help="folder that the reports' input paths count from")
    arguments = parser.parse_args()

    failures = []
    totals = defaultdict(float)
    try:
        for name, path, limits in arguments.level:
            with open(limits, "rb") as handle:
                limit = tomllib.load(handle)["limits"]["ir_drop_pct"]
            for rail, drop in sorted(rail_drops(path, arguments.root).items()):
                missed = drop > limit
                print(f"ir_share  {name:12} {rail:4} {drop:6.3f} %  limit {limit:g} %  {'FAIL' if missed else 'pass'}")
                if missed:
                    failures.append(f"FAIL ir_share {name} {rail}: {drop:.3f} %, limit {limit:g} %")
                totals[rail] += drop
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL ir_share: cannot run, {error}")
        return 1

    for rail, drop in sorted(totals.items()):
        missed = drop > arguments.total
        print(f"ir_share  {'sum':12} {rail:4} {drop:6.3f} %  limit {arguments.total:g} %  {'FAIL' if missed else 'pass'}")
        if missed:
            failures.append(f"FAIL ir_share sum {rail}: {drop:.3f} %, limit {arguments.total:g} %")

    for failure in failures:
        print(failure)
    print(f"ir_share: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

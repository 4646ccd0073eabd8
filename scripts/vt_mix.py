#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : threshold voltage mix by level and placed design
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_def

SLVT_LIMIT = 28.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def flavour_counts(design):
    """Cells of each flavour, and the placements of other blocks, by master."""
    flavours = Counter()
    blocks = Counter()
    for component in design["components"].values():
        master = component["master"]
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if master.startswith(PHYSICAL_ONLY):
            continue
        if match:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            blocks[master] += 1
    return flavours, blocks


def line(name, flavours, failures):
    total = sum(flavours.values())
    shares = {flavour: 100.0 * flavours[flavour] / total for flavour in FLAVOURS.values()}
    missed = shares["SLVT"] > SLVT_LIMIT
    print(f"vt_mix  {name:12} cells {total:7d}  LVT {shares['LVT']:5.1f} %  RVT {shares['RVT']:5.1f} %  "
          f"SLVT {shares['SLVT']:5.1f} %  limit {SLVT_LIMIT:g} %  {'FAIL' if missed else 'pass'}")
    if missed:
        failures.append(f"FAIL vt_mix {name}: SLVT {shares['SLVT']:.1f} % of {total} cells, limit {SLVT_LIMIT:g} %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level's design name and its placed DEF; repeat for each level")
    arguments = parser.parse_args()

    counts = {}
    placements = Counter()
    try:
        for item in arguments.level:
            name, path = item.split("=", 1)
            flavours, blocks = flavour_counts(read_def(path))
            if not flavours:
                raise ValueError(f"{path} holds no standard cells")
            counts[name] = flavours
            placements.update(blocks)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL vt_mix: cannot run, {error}")
        return 1

    failures = []
    whole = Counter()
    for name, flavours in counts.items():
        line(name, flavours, failures)
        for flavour, number in flavours.items():
            whole[flavour] += number * max(1, placements[name])
    if len(counts) > 1:
        line("placed", whole, failures)

    for failure in failures:
        print(failure)
    print(f"vt_mix: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

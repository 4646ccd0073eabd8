#!/usr/bin/env python3
# ============================================================================
# def_cells.py : placed cells and grid of two DEFs compared
# ============================================================================

import argparse
import hashlib
import re
import sys

PLACED = re.compile(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    """Each placed cell as master, place and orientation, and a digest of
    the special nets."""
    cells = {}
    grid = hashlib.sha256()
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith(("COMPONENTS ", "SPECIALNETS ")):
                section = line.split()[0]
            elif line.startswith(("END COMPONENTS", "END SPECIALNETS")):
                section = None
            elif section == "SPECIALNETS":
                grid.update(line.encode())
            elif section == "COMPONENTS":
                match = PLACED.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, x, y, orient)
    if not cells:
        raise ValueError(f"{path} has no placed cells")
    return cells, grid.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    try:
        before, grid_before = read_def(arguments.before)
        after, grid_after = read_def(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL def_cells: cannot run, {error}")
        return 1

    # Fillers and taps follow the cells, so they are counted apart
    def logic(names):
        return [name for name in names if not name.startswith(("FILLER", "TAP", "PHY_"))]

    common = [name for name in before if name in after]
    changes = {
        "added": [name for name in after if name not in before],
        "removed": [name for name in before if name not in after],
        "moved": [name for name in common if before[name][1:] != after[name][1:]],
        "changed master": [name for name in common if before[name][0] != after[name][0]],
    }
    print(f"def_cells  cells {len(before)} in {arguments.before}, {len(after)} in {arguments.after}")
    for kind, names in changes.items():
        print(f"def_cells  {kind:15} {len(names):>7}  ({len(logic(names))} without fillers and taps)")
    print(f"def_cells  special nets {'identical' if grid_before == grid_after else 'differ'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

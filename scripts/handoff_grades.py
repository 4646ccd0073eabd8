#!/usr/bin/env python3
# ============================================================================
# handoff_grades.py : speed grade of each file in a package
# ============================================================================

import argparse
import os
import re
import sys

CLOCK = re.compile(r"^create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)\s")


def core_period(sdc):
    with open(sdc) as handle:
        for line in handle:
            match = CLOCK.match(line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{sdc} creates no clk_core clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, help="folder of the level's package")
    parser.add_argument("--level", required=True)
    parser.add_argument("--grades", nargs="+", required=True, help="grades in MHz, one folder each")
    arguments = parser.parse_args()
    package = arguments.package
    level = arguments.level

    try:
        periods = {}
        for grade in arguments.grades:
            sdc = os.path.join(package, grade, f"{level}_func.sdc")
            if not os.path.isfile(sdc):
                raise ValueError(f"{sdc} is missing")
            periods[grade] = core_period(sdc)
            if abs(periods[grade] - 1e6 / float(grade)) >= 1:
                raise ValueError(f"{sdc} gives clk_core {periods[grade]:.0f} ps, not the period of {grade} MHz")

        files = []
        for folder, _, names in os.walk(package):
            for name in names:
                path = os.path.relpath(os.path.join(folder, name), package)
                if path not in ("SHA256SUMS", "grades.txt"):
                    files.append(path)
        files.sort()

        rows = []
        for path in files:
            head = path.split(os.sep)[0]
            if head == path:
                rows.append((path, "both"))
            elif head in periods:
                rows.append((path, head))
            else:
                raise ValueError(f"{path} lies in no grade's folder")
        for grade in arguments.grades:
            if not any(grade == served for _, served in rows):
                raise ValueError(f"no file of grade {grade}")
    except (OSError, ValueError) as error:
        print(f"FAIL handoff_grades {level}: {error}")
        return 1

    width = max(len(path) for path, _ in rows) + 2
    with open(os.path.join(package, "grades.txt"), "w") as handle:
        handle.write(f"Speed grades of the {level} package\n\n")
        handle.write(f"{'grade':<10}{'clk_core period':<18}folder\n")
        for grade in arguments.grades:
            handle.write(f"{grade + ' MHz':<10}{str(round(periods[grade])) + ' ps':<18}{grade}/\n")
        handle.write(f"\n{'file':<{width}}grade\n")
        for path, served in rows:
            handle.write(f"{path:<{width}}{served if served == 'both' else served + ' MHz'}\n")
    for grade in arguments.grades:
        print(f"handoff_grades  {level:<12} {grade} MHz  clk_core {periods[grade]:.0f} ps  "
              f"{sum(1 for _, served in rows if served == grade)} files")
    print(f"handoff_grades  {level:<12} both      {sum(1 for _, served in rows if served == 'both')} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

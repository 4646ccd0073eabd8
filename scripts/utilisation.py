#!/usr/bin/env python3
# ============================================================================
# utilisation.py : core utilisation of a level at floorplan and final
# ============================================================================

import argparse
import sys

from check_floorplan import read_config, read_def, read_lef_macros

# The floorplan sizes the core from the planned figure, and row rounding
# moves it by a fraction of a point.
FLOORPLAN_TOLERANCE = 2.0

PHYSICAL_ONLY = ("FILLER", "DECAP")

# Spare cells are counted in the utilisation and reported apart.
SPARE_PREFIX = "spare_"


def utilisation(path, macros):
    """Cells, taps and macros over the core box of the rows, in percent,
    the core area and the spare cells' share of it."""
    design = read_def(path)
    if not design["rows"]:
        raise ValueError(f"{path} has no rows")
    units = design["units"]
    row_height = next(macro["size"][1] for macro in macros.values()
                      if macro["class"].startswith("CORE") and macro["size"][1] > 0)
    left = min(x for _, x, _, _, _, _ in design["rows"])
    bottom = min(y for _, _, y, _, _, _ in design["rows"])
    right = max(x + count * step for _, x, _, count, _, step in design["rows"])
    top = max(y for _, _, y, _, _, _ in design["rows"]) + row_height * units
    core = (right - left) * (top - bottom) / units ** 2

    used = 0.0
    spare = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in macros:
            raise ValueError(f"{path}: no LEF for {master}")
        width, length = macros[master]["size"]
        used += width * length
        if name.startswith(SPARE_PREFIX):
            spare += width * length
    return 100.0 * used / core, core, 100.0 * spare / core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings, for CORE_UTILIZATION")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--final", required=True, help="DEF of the final stage")
    parser.add_argument("--judge", action="store_true",
                        help="hold the floorplan to the planned figure; otherwise only report")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        planned = float(read_config(arguments.config)["CORE_UTILIZATION"])
        macros = read_lef_macros(arguments.lef)
        floorplan, floorplan_core, _ = utilisation(arguments.floorplan, macros)
        final, final_core, final_spare = utilisation(arguments.final, macros)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL utilisation {arguments.level}: cannot run, {error}")
        return 1

    missed = arguments.judge and abs(floorplan - planned) > FLOORPLAN_TOLERANCE
    limit = f"planned {planned:g} +- {FLOORPLAN_TOLERANCE:g} %  {'FAIL' if missed else 'pass'}"
    print(f"utilisation  {arguments.level:12} floorplan {floorplan:5.1f} %  of {floorplan_core:9.1f} um2  "
          f"{limit if arguments.judge else 'reported'}")
    print(f"utilisation  {arguments.level:12} final     {final:5.1f} %  of {final_core:9.1f} um2  reported")
    print(f"utilisation  {arguments.level:12} spares    {final_spare:5.2f} %  of {final_core:9.1f} um2  reported")
    if missed:
        print(f"FAIL utilisation {arguments.level}: {floorplan:.1f} % at the floorplan, planned {planned:g} %")
    print(f"utilisation {arguments.level}: {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

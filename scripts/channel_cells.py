#!/usr/bin/env python3
# ============================================================================
# channel_cells.py : cells in each channel between the partitions
# ============================================================================

import argparse
import sys
from collections import Counter, defaultdict

from check_floorplan import PARTITION_MASTER, channels, read_def, read_lef_macros, site_height

SPARE_PREFIX = "spare_"
KINDS = ("tap", "decap", "filler", "spare", "other")


def cell_kind(name, master, macro):
    if name.startswith(SPARE_PREFIX):
        return "spare"
    if macro["class"] == "CORE WELLTAP" or macro["class"].startswith("ENDCAP"):
        return "tap"
    if macro["class"] == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "filler"
    return "other"


def channel_boxes(design, macros):
    """Each channel as its gap between two partitions, over the height of
    the rows that lie in the gap, or of the partitions where none do."""
    units = design["units"]
    row_height = (site_height(macros) or 0.0) * units
    boxes = []
    for span in channels(design, macros):
        left, right = span["gap"]
        rows = [(y, count * step) for _, x, y, count, _, step in design["rows"]
                if left <= x and x + count * step <= right]
        if rows:
            bottom, top = min(y for y, _ in rows), max(y for y, _ in rows) + row_height
        else:
            bottom, top = span["height"]
        row_area = sum(width for _, width in rows) * row_height / units ** 2
        boxes.append({"name": span["name"], "box": (left, bottom, right, top), "rows": len(rows),
                      "row_area": row_area})
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    try:
        macros = read_lef_macros(arguments.lef)
        if PARTITION_MASTER not in macros:
            raise ValueError(f"no LEF for {PARTITION_MASTER}")
        design = read_def(arguments.def_path)
        boxes = channel_boxes(design, macros)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL channel_cells {level}: cannot run, {error}")
        return 1

    units = design["units"]
    faults = []
    if not boxes:
        faults.append(f"no channel, since fewer than two {PARTITION_MASTER} partitions are placed")

    # Cells by the channel that holds their middle
    counts = defaultdict(Counter)
    areas = defaultdict(Counter)
    others = defaultdict(Counter)
    for name, component in design["components"].items():
        master = component["master"]
        if component["status"] == "UNPLACED" or master == PARTITION_MASTER:
            continue
        macro = macros.get(master)
        if macro is None:
            faults.append(f"no LEF for {master} ({name})")
            continue
        width, height = macro["size"]
        x = component["x"] + width * units / 2
        y = component["y"] + height * units / 2
        for index, channel in enumerate(boxes):
            left, bottom, right, top = channel["box"]
            if left <= x < right and bottom <= y < top:
                kind = cell_kind(name, master, macro)
                counts[index][kind] += 1
                areas[index][kind] += width * height
                if kind == "other":
                    others[index][master] += 1
                break

    with open(arguments.report, "w") as report:
        report.write(f"cells in the channels of {level} from {arguments.def_path}, "
                     f"each counted where its middle lies\n\n")
        report.write(f"{'channel':10}{'x (um)':>18}{'y (um)':>18}{'rows':>6}\n")
        for index, channel in enumerate(boxes):
            left, bottom, right, top = (value / units for value in channel["box"])
            report.write(f"{index:<10}{left:>8.2f} to {right:<6.2f}{bottom:>8.2f} to {top:<6.2f}"
                         f"{channel['rows']:>6}  {channel['name']}\n")

        report.write(f"\n{'cells':10}" + "".join(f"{kind:>10}" for kind in KINDS) + f"{'total':>10}\n")
        for index in range(len(boxes)):
            row = counts[index]
            report.write(f"{index:<10}" + "".join(f"{row[kind]:>10}" for kind in KINDS)
                         + f"{sum(row.values()):>10}\n")
            if not row:
                faults.append(f"channel {index} ({boxes[index]['name']}) holds no cells")

        report.write(f"\n{'area (um2)':10}" + "".join(f"{kind:>10}" for kind in KINDS)
                     + f"{'total':>10}{'rows':>10}\n")
        for index, channel in enumerate(boxes):
            area = areas[index]
            report.write(f"{index:<10}" + "".join(f"{area[kind]:>10.2f}" for kind in KINDS)
                         + f"{sum(area.values()):>10.2f}{channel['row_area']:>10.2f}\n")

        report.write("\n")
        for index in range(len(boxes)):
            listed = ", ".join(f"{count} {master}" for master, count in sorted(others[index].items()))
            report.write(f"other cells in channel {index}: {listed or 'none'}\n")

    with open(arguments.report) as report:
        for line in report:
            print(f"channel_cells  {level:8} {line.rstrip()}")
    for fault in faults:
        print(f"FAIL channel_cells {level}: {fault}")
    print(f"channel_cells {level}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

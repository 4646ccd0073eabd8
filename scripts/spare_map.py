#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare cells of a level by type and region
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_config, read_def, read_lef_macros

SPARE_PREFIX = "spare_"
TIE_PATTERN = re.compile(r"_tie_(low|high)$")


def cell_type(master):
    """The master without its threshold-voltage suffix (NAND2x1)."""
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def planned_cells(config):
    words = read_config(config).get("SPARE_CELLS", "").split()
    if len(words) % 2:
        raise ValueError(f"{config}: SPARE_CELLS is not a list of master and count")
    return {cell_type(master): int(count) for master, count in zip(words[0::2], words[1::2])}


def regions(design, columns, lines):
    """Region edges in micrometres, over the die."""
    units = design["units"]
    left, bottom, right, top = (value / units for value in design["die"])
    xs = [left + (right - left) * i / columns for i in range(columns + 1)]
    ys = [bottom + (top - bottom) * j / lines for j in range(lines + 1)]
    return xs, ys


def region_of(x, y, xs, ys):
    column = min(sum(1 for edge in xs[1:-1] if x >= edge), len(xs) - 2)
    line = min(sum(1 for edge in ys[1:-1] if y >= edge), len(ys) - 2)
    return line, column


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final stage")
    parser.add_argument("--config", required=True, help="the level's flow settings, for SPARE_CELLS")
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--lines", type=int, default=2)
    parser.add_argument("--used", help="spare cells that an ECO wired, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    try:
        used = set()
        if arguments.used:
            used = {line.strip() for line in open(arguments.used) if line.strip()}
        planned = planned_cells(arguments.config)
        macros = read_lef_macros(arguments.lef)
        design = read_def(arguments.def_path)
        xs, ys = regions(design, arguments.columns, arguments.lines)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL spare_map {level}: cannot run, {error}")
        return 1

    faults = []
    components = design["components"]
    spares = {name: data for name, data in components.items() if name.startswith(SPARE_PREFIX)}
    ties = {name for name in spares if TIE_PATTERN.search(name)}

    # Each spare input on a net that only its site's tie cell drives, each
    # output open
    pin_nets = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst in spares:
                pin_nets[(inst, pin)] = net
    tie_nets = {net for (inst, pin), net in pin_nets.items() if inst in ties}
    for net in tie_nets:
        for inst, pin in design["nets"][net]:
            if inst not in spares:
                faults.append(f"tie net {net} reaches {inst}/{pin}, which is no spare")

    for name in sorted(used - set(spares)):
        faults.append(f"{name} is listed as used and is no spare")

    counts = defaultdict(Counter)
    totals = Counter()
    used_sites = defaultdict(list)
    area = 0.0
    for name, data in sorted(spares.items()):
        master = data["master"]
        if master not in macros:
            faults.append(f"{name}: no LEF for {master}")
            continue
        width, height = macros[master]["size"]
        area += width * height
        if data["status"] != "FIXED":
            faults.append(f"{name} is {data['status']}, not FIXED")
        if name in ties:
            continue
        wired = []
        for pin, direction in macros[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pin_nets.get((name, pin))
            if direction == "OUTPUT" and net is not None:
                wired.append(f"{name}/{pin} drives {net}")
            elif direction == "INPUT" and net not in tie_nets:
                wired.append(f"{name}/{pin} is on {net or 'no net'}, not on a spare tie")
        kind = cell_type(master)
        totals[kind] += 1
        if name in used:
            if not wired:
                faults.append(f"{name} is listed as used and is still tied and open")
            site = name[len(SPARE_PREFIX):].split("_")[0]
            used_sites[site].append((name, kind, data["x"] / design["units"], data["y"] / design["units"]))
            continue
        faults.extend(wired)
        region = region_of(data["x"] / design["units"], data["y"] / design["units"], xs, ys)
        counts[region][kind] += 1

    for kind in sorted(set(planned) | set(totals)):
        if planned.get(kind, 0) != totals.get(kind, 0):
            faults.append(f"{totals.get(kind, 0)} spare {kind}, {planned.get(kind, 0)} planned")

    kinds = sorted(planned, key=lambda kind: list(planned).index(kind))
    names = {0: "south", arguments.lines - 1: "north"} if arguments.lines > 1 else {0: "all"}
    with open(arguments.report, "w") as report:
        report.write(f"spare cells of {level} from {arguments.def_path}\n")
        report.write(f"{len(spares) - len(ties)} cells and {len(ties)} tie cells, {area:.2f} um2\n\n")
        report.write(f"{'region (um)':30}" + "".join(f"{kind:>13}" for kind in kinds) + f"{'total':>8}\n")
        for line in range(arguments.lines):
            for column in range(arguments.columns):
                label = (f"{names.get(line, f'line {line}'):6} x {xs[column]:6.1f} to {xs[column + 1]:6.1f}")
                row = counts[(line, column)]
                report.write(f"{label:30}" + "".join(f"{row[kind]:>13}" for kind in kinds)
                             + f"{sum(row.values()):>8}\n")
        left = Counter()
        for row in counts.values():
            left.update(row)
        report.write(f"{'all':30}" + "".join(f"{left[kind]:>13}" for kind in kinds)
                     + f"{sum(left.values()):>8}\n")
        if used:
            taken = Counter(kind for cells in used_sites.values() for _, kind, _, _ in cells)
            report.write(f"{'used by the ECO':30}" + "".join(f"{taken[kind]:>13}" for kind in kinds)
                         + f"{sum(taken.values()):>8}\n")
            report.write(f"\nused by the ECO, {sum(taken.values())} cells on {len(used_sites)} site{'s' if len(used_sites) > 1 else ''}\n")
            for site, cells in sorted(used_sites.items()):
                for name, kind, x, y in sorted(cells):
                    report.write(f"  site {site}  {name:14} {kind:10} at ({x:.2f}, {y:.2f}) um\n")
        report.write(f"\nlines split y = {', '.join(f'{y:.1f}' for y in ys)} um\n")

    with open(arguments.report) as report:
        for line in report:
            print(f"spare_map  {level:12} {line.rstrip()}")
    for fault in faults[:20]:
        print(f"FAIL spare_map {level}: {fault}")
    if len(faults) > 20:
        print(f"FAIL spare_map {level}: {len(faults) - 20} more faults")
    print(f"spare_map {level}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

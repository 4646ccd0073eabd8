#!/usr/bin/env python3
# ============================================================================
# trace_compare.py : clock and hold traces of several top layouts
# ============================================================================

import argparse
import csv
import os
import statistics
import sys
from collections import Counter, defaultdict


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def figures(values):
    if not values:
        return "-"
    return f"{min(values):6.1f} {statistics.mean(values):6.1f} {max(values):6.1f}"


# ============================================================================
# Clock trees
# ============================================================================

def flat_extremes(folder, corner):
    """Latest and earliest clk_core sink of the flat arrivals, as the clock
    report reads them for insertion and skew."""
    rows = read_tsv(os.path.join(folder, "checks", "flat", f"func_{corner}", "clock_arrivals.tsv"))
    sinks = [row for row in rows if row["kind"] in ("sink", "macro") and row["clock"] == "clk_core"]
    for row in sinks:
        row["late"] = float(row["late_ps"])
    latest = max(sinks, key=lambda row: row["late"])
    earliest = min(sinks, key=lambda row: row["late"])
    by_level = defaultdict(list)
    for row in sinks:
        by_level[row["level"] if row["level"] != "top" or row["kind"] == "sink" else "SRAM clock pins"].append(row["late"])
    return latest, earliest, by_level


def clock_section(layouts, corners):
    print("1. clk_core arrivals, late, ps (min mean max)")
    for corner in corners:
        print(f"\n{corner}")
        for label, folder in layouts:
            trace = read_tsv(os.path.join(folder, "trace", "clock", f"clock_trace_{corner}.tsv"))
            latest, earliest, by_level = flat_extremes(folder, corner)
            print(f"  {label}: insertion {latest['late']:.1f} at {latest['pin']}, "
                  f"skew {latest['late'] - earliest['late']:.1f} from {earliest['pin']}")
            for level in sorted(by_level):
                print(f"    flat {level:24s} {len(by_level[level]):5d}  {figures(by_level[level])}")
            groups = defaultdict(list)
            depths = defaultdict(Counter)
            for row in trace:
                if row["kind"] in ("flop",) or row["kind"].startswith("sram_input"):
                    groups[row["kind"]].append(float(row["late_ps"]))
                    depths[row["kind"]][int(row["depth"])] += 1
                elif row["kind"] in ("sram", "partition") and row["master"] == "-":
                    groups[row["kind"] + " pins"].append(float(row["late_ps"]))
                    depths[row["kind"] + " pins"][int(row["depth"])] += 1
            for kind in sorted(groups):
                levels = " ".join(f"{depth}:{count}" for depth, count in sorted(depths[kind].items()))
                print(f"    top  {kind:24s} {len(groups[kind]):5d}  {figures(groups[kind])}  stages {levels}")


def stage_section(layouts):
    print("\n2. Stages to each SRAM and partition clock pin at SS: cell, master, late arrival at its output, ps")
    for label, folder in layouts:
        print(f"\n{label}")
        trace = read_tsv(os.path.join(folder, "trace", "clock", "clock_trace_SS.tsv"))
        chains = defaultdict(list)
        for row in trace:
            if row["kind"] in ("sram", "partition"):
                chains[row["sink"]].append(row)
        for sink, stages in chains.items():
            cells = [f"{row['instance'].split('.')[-1]} {row['master'].replace('_ASAP7_75t_', '_')} {float(row['late_ps']):.1f}"
                     for row in stages[2:-1]]
            print(f"  {sink.replace(chr(92), '')}: {float(stages[-1]['late_ps']):.1f}")
            print("     " + " > ".join(cells))
        print("  tree cells by the sinks that they serve")
        for row in trace:
            if row["kind"] == "cells":
                print(f"     {row['sink']:32s} {row['depth']:12s} {row['instance']}")


# ============================================================================
# Hold buffers
# ============================================================================

STAGES = ("cts", "grt", "eco")


def buffer_stages(folder):
    """The repair stage that added each hold buffer, from the stage DEFs."""
    first = {}
    for stage in STAGES:
        with open(os.path.join(folder, "ltr_top", stage, "ltr_top.def")) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[1].startswith("hold"):
                    first.setdefault(words[1], stage)
    return first


def hold_section(layouts, scenes):
    print("\n3. Hold buffers by the place of the endpoint they serve, worst path of each endpoint")
    print("   skew is the capture clock's late arrival less the launch clock's early one; "
          "bare slack is the slack less the hold buffers' delay on the path (an estimate)")
    for scene in scenes:
        print(f"\n{scene}")
        tables = {}
        stages = {}
        for label, folder in layouts:
            stages[label] = buffer_stages(folder)
            path = os.path.join(folder, "trace", "hold", f"hold_trace_{scene}.tsv")
            if os.path.isfile(path):
                tables[label] = {row["endpoint"]: row for row in read_tsv(path)}
        for label, rows in tables.items():
            by_place = defaultdict(list)
            for row in rows.values():
                if row["kind"] == "buffered":
                    by_place[row["place"]].append(row)
            print(f"  {label}")
            print(f"    {'place':40s} {'ends':>5s} {'bufs':>5s} {'skew':>20s} {'bare slack':>20s}  "
                  + " ".join(f"{stage:>4s}" for stage in STAGES))
            for place in sorted(by_place):
                ends = by_place[place]
                skews = [number(row["capture_ps"]) - number(row["launch_ps"]) for row in ends
                         if number(row["capture_ps"]) is not None and number(row["launch_ps"]) is not None]
                bare = [number(row["slack_ps"]) - number(row["hold_delay_ps"]) for row in ends
                        if number(row["slack_ps"]) is not None]
                buffers = sum(int(row["buffers"]) for row in ends)
                added = Counter(stages[label].get(name, "?") for row in ends for name in row["buffer_names"].split(","))
                print(f"    {place:40s} {len(ends):5d} {buffers:5d} {figures(skews):>20s} {figures(bare):>20s}  "
                      + " ".join(f"{added[stage]:4d}" for stage in STAGES))

        # The same endpoints in each pair of layouts
        labels = list(tables)
        for first in labels:
            for second in labels:
                if first == second:
                    continue
                moved = defaultdict(list)
                for endpoint, row in tables[second].items():
                    if row["kind"] != "buffered" or endpoint not in tables[first]:
                        continue
                    other = tables[first][endpoint]
                    if number(other.get("capture_ps")) is None or number(row["capture_ps"]) is None:
                        continue
                    if number(other.get("launch_ps")) is None or number(row["launch_ps"]) is None:
                        continue
                    skew_change = (number(row["capture_ps"]) - number(row["launch_ps"])) - \
                                  (number(other["capture_ps"]) - number(other["launch_ps"]))
                    data_first = number(other["arrival_ps"]) - number(other["launch_ps"]) - number(other["hold_delay_ps"])
                    data_second = number(row["arrival_ps"]) - number(row["launch_ps"]) - number(row["hold_delay_ps"])
                    moved[row["place"]].append((skew_change, data_second - data_first,
                                                number(other["slack_ps"]) - number(other["hold_delay_ps"]),
                                                number(row["slack_ps"]) - number(row["hold_delay_ps"])))
                if not moved:
                    continue
                print(f"  endpoints buffered in {second}, against {first}: change of skew, of bare data path, "
                      f"bare slack in {first} and in {second} (mean, ps)")
                for place in sorted(moved):
                    values = moved[place]
                    means = [statistics.mean(value[index] for value in values) for index in range(4)]
                    print(f"    {place:40s} {len(values):5d}  {means[0]:+7.1f} {means[1]:+7.1f} {means[2]:7.1f} {means[3]:7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="LABEL=BUILD_FOLDER, with trace/ and checks/flat/ inside")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--scenes", nargs="+", default=["func_FF", "shift_FF"])
    arguments = parser.parse_args()
    layouts = [argument.split("=", 1) for argument in arguments.layouts]
    try:
        clock_section(layouts, arguments.corners)
        stage_section(layouts)
        hold_section(layouts, arguments.scenes)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL trace_compare: cannot run, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

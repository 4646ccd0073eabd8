#!/usr/bin/env python3
# ============================================================================
# path_compare.py : one timing path across stages and layouts
# ============================================================================

import re
import sys


def parse(path):
    text = open(path).read()
    start = text.find("Startpoint:")
    if start < 0:
        return None
    text = text[start:]
    lines = text.splitlines()
    result = {"start": lines[0].split()[1], "end": lines[2].split()[1], "cells": [],
              "launch": None, "capture": None, "arrival": None, "slack": None, "crpr": 0.0}
    section = "launch"
    for line in lines:
        match = re.search(r"([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)/(\w+)\s+\((\S+)\)", line)
        if match:
            delay, time, instance, pin, master = match.groups()
            if section == "launch" and "access_addr" in instance and pin == "CLK":
                result["launch"] = float(time)
                section = "data"
            elif section == "data" and pin in ("Y", "QN", "Q"):
                result["cells"].append((instance, master.replace("_ASAP7_75t", ""), float(delay)))
            elif section == "capture" and pin == "CLK" and "response_data" in instance:
                result["capture"] = float(time)
        if "data arrival time" in line and result["arrival"] is None:
            result["arrival"] = float(line.split()[0])
            section = "capture"
        if "clock reconvergence pessimism" in line:
            result["crpr"] = float(line.split()[0])
        if "slack (" in line:
            result["slack"] = float(line.split()[0])
    # Wire delays of the data path: arrival minus the launch edge and cell delays
    result["data"] = result["arrival"] - result["launch"] if result["launch"] is not None else None
    return result


STAGES = ("place", "cts", "grt", "route", "eco", "final")


def components(def_path):
    cells = {}
    inside = False
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if inside and len(words) > 2 and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2].replace("_ASAP7_75t", "")
    return cells


def stage_table(root, log):
    # Each data path cell of a final layout, as every stage left it
    result = parse(log)
    stages = {stage: components(f"{root}/ltr_top/{stage}/ltr_top.def") for stage in STAGES}
    print(f"{'cell':40s} {'delay':>6s} " + " ".join(f"{stage:>11s}" for stage in STAGES))
    for instance, master, delay in result["cells"]:
        print(f"{instance:40s} {delay:6.1f} " + " ".join(f"{stages[stage].get(instance, '-'):>11s}" for stage in STAGES))


def main():
    if sys.argv[1] == "--stages":
        stage_table(sys.argv[2], sys.argv[3])
        return
    rows = []
    for label, path in (argument.split("=", 1) for argument in sys.argv[1:]):
        result = parse(path)
        if result is None:
            print(f"{label}: no path in {path}")
            continue
        repair = [cell for cell in result["cells"] if cell[0].startswith("rebuffer")]
        capture = result["capture"] - 1000.0 if result["capture"] is not None else float("nan")
        rows.append((label, result["launch"], capture, result["crpr"], result["data"], len(result["cells"]),
                     len(repair), result["slack"]))
    print(f"{'layout':16s} {'launch':>7s} {'capture':>8s} {'crpr':>6s} {'data':>7s} {'cells':>5s} {'repair':>6s} {'slack':>7s}")
    for row in rows:
        print(f"{row[0]:16s} {row[1]:7.1f} {row[2]:8.1f} {row[3]:6.1f} {row[4]:7.1f} {row[5]:5d} {row[6]:6d} {row[7]:7.1f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock insertion and skew across the hierarchy
# ============================================================================

import argparse
import csv
import os
import sys
from collections import defaultdict

# Bounds in ps. Each figure is judged against the specification's limit,
# or the plan's own where the specification sets none, and the plan's
# share of the limit is printed beside it.
TOP_INSERTION = 575
TOP_INSERTION_BUDGET = 530
PARTITION_CORE_INSERTION = 280
PARTITION_RX_INSERTION = 350
PARTITION_SKEW = 80
PARTITION_SKEW_BUDGET = 50
HIERARCHY_SKEW = 100
PARTITION_PIN_SPREAD = 10

# Targets of the project's own in shift mode, inside the limits above, so
# that a small change of a partition's scan_clk entry cannot use up the
# limit unseen
PARTITION_SHIFT_SKEW_TARGET = 72
HIERARCHY_SHIFT_SKEW_TARGET = 90

# In shift mode each partition's clk_core pin follows its scan_clk pin by
# a lead within these bands, which the partition's shift constraints
# take for hold.
SCAN_CLOCK_LEAD = {"SS": (45, 72), "TT": (30, 57), "FF": (22, 47)}

# SRAM clock pins stand about 30 ps ahead of their input registers. Less
# costs hold buffers on the SRAM inputs, and more takes from the skew
# budget, so 10 ps either way is allowed.
SRAM_AHEAD = 30
SRAM_AHEAD_TOLERANCE = 10

# In shift mode the clk_core tree is driven from the scan_clk pin through
# the test mux, so the figure from the top pin is scan_clk's.
SHIFT_INSERTION_NOTE = ("no limit applies to scan_clk: the 575 ps limit is set for clk_core, "
                        "to which the PHY and adapter layer are balanced, while the 100 MHz "
                        "scan ports are timed against scan_clk's own mean arrival")


def read_arrivals(path):
    """Rows of a flat run's clock_arrivals.tsv, with the times as floats."""
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["early_ps"] = float(row["early_ps"])
            row["late_ps"] = float(row["late_ps"])
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} holds no arrivals")
    return rows


def tree_of(row, functional_clock):
    """The functional tree that a sink hangs on: clk_core, fclk_rx or pclk."""
    clock = functional_clock.get(row["pin"], row["clock"])
    return "fclk_rx" if clock.startswith("fclk_rx") else clock


def spread(values):
    return max(values) - min(values)


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def emit(self, line):
        self.lines.append(line.rstrip())
        print(line.rstrip())

    def figure(self, mode, corner, name, value, low=None, high=None, source="", budget=None, target=None):
        limit = ""
        if low is not None and high is not None:
            limit = f"limit {low:g} to {high:g}"
        elif high is not None:
            limit = f"limit {high:g}"
        if limit and source:
            limit = f"{limit} ({source})"
        plan = f"plan {budget:g}" if budget is not None else ""
        if target is not None:
            plan = f"target {target:g}"
        missed = (low is not None and value < low) or (high is not None and value > high)
        short = not missed and target is not None and value > target
        verdict = "FAIL" if missed or short else ("pass" if limit else "")
        self.emit(f"clock_report  {mode:5} {corner:2}  {name:60} {value:8.1f} ps  {limit:22} {plan:9} {verdict}")
        if missed:
            self.failures.append(f"FAIL clock_report {mode} {corner}: {name} {value:.1f} ps, {limit}")
        elif short:
            self.failures.append(f"FAIL clock_report {mode} {corner}: {name} {value:.1f} ps, target {target:g}")

    def note(self, mode, corner, text):
        self.emit(f"clock_report  {mode:5} {corner:2}  note: {text}")


def judge(report, mode, corner, rows, functional_clock):
    sinks = [row for row in rows if row["kind"] in ("sink", "macro")]
    core_tree = [row for row in sinks if tree_of(row, functional_clock) == "clk_core"]
    partitions = sorted({row["level"] for row in rows if row["level"] != "top"})
    if not core_tree or not partitions:
        raise ValueError(f"{mode} {corner}: no clk_core sinks or no partitions in the arrivals")

    # Top pin to every flop and macro of the clk_core tree
    latest = max(row["late_ps"] for row in core_tree)
    if mode == "func":
        report.figure(mode, corner, "clk_core insertion from the top pin", latest,
                      high=TOP_INSERTION, source="spec", budget=TOP_INSERTION_BUDGET)
    else:
        report.figure(mode, corner, "scan_clk insertion from the top pin to the clk_core tree", latest)
        report.note(mode, corner, SHIFT_INSERTION_NOTE)

    # Partition pins: clk_core, and in shift mode scan_clk for the fclk_rx
    # tree behind the partition's own test mux
    pins = defaultdict(dict)
    for row in rows:
        if row["kind"] == "partition_pin":
            pins[row["level"]][row["owner"]] = min(row["late_ps"], pins[row["level"]].get(row["owner"], 1e9))
    rx_entry = "fclk_rx" if mode == "func" else "scan_clk"

    for partition in partitions:
        own = [row for row in sinks if row["level"] == partition]
        for tree, entry, limit, source in (("clk_core", "clk_core", PARTITION_CORE_INSERTION, "plan"),
                                           ("fclk_rx", rx_entry, PARTITION_RX_INSERTION, "spec")):
            tree_sinks = [row["late_ps"] for row in own if tree_of(row, functional_clock) == tree]
            if not tree_sinks or entry not in pins[partition]:
                raise ValueError(f"{mode} {corner}: {partition} has no {tree} sinks or no arrival at its {entry} pin")
            report.figure(mode, corner, f"{partition} {tree} insertion from its {entry} pin",
                          max(tree_sinks) - pins[partition][entry], high=limit, source=source)
            report.figure(mode, corner, f"{partition} {tree} skew", spread(tree_sinks),
                          high=PARTITION_SKEW, source="spec", budget=PARTITION_SKEW_BUDGET)

        # Shift mode puts both trees of a partition on scan_clk, so its
        # registers have one skew between them.
        if mode != "func":
            if "clk_core" not in pins[partition]:
                raise ValueError(f"{mode} {corner}: no arrival at the clk_core pin of {partition}")
            report.figure(mode, corner, f"{partition} scan_clk lead of its clk_core pin",
                          pins[partition]["clk_core"] - pins[partition]["scan_clk"],
                          low=SCAN_CLOCK_LEAD[corner][0], high=SCAN_CLOCK_LEAD[corner][1], source="plan")
            report.figure(mode, corner, f"{partition} scan_clk skew over both trees",
                          spread([row["late_ps"] for row in own]), high=PARTITION_SKEW, source="spec",
                          target=PARTITION_SHIFT_SKEW_TARGET)

    report.figure(mode, corner, "clk_core skew across the hierarchy",
                  spread([row["late_ps"] for row in core_tree]), high=HIERARCHY_SKEW, source="spec")
    if mode != "func":
        report.figure(mode, corner, "scan_clk skew across the hierarchy, every tree",
                      spread([row["late_ps"] for row in sinks]), high=HIERARCHY_SKEW, source="spec",
                      target=HIERARCHY_SHIFT_SKEW_TARGET)
    report.figure(mode, corner, "partition clk_core pins spread",
                  spread([pins[partition]["clk_core"] for partition in partitions]),
                  high=PARTITION_PIN_SPREAD, source="plan")

    inputs = defaultdict(list)
    for row in rows:
        if row["kind"] == "sram_input":
            inputs[row["owner"]].append(row["late_ps"])
    macros = {row["pin"].rsplit("/", 1)[0]: row["late_ps"] for row in sinks if row["kind"] == "macro"}
    if not macros:
        raise ValueError(f"{mode} {corner}: no SRAM clock pins in the arrivals")
    for sram in sorted(macros):
        if not inputs[sram]:
            raise ValueError(f"{mode} {corner}: {sram} has no input registers in the arrivals")
        ahead = sum(inputs[sram]) / len(inputs[sram]) - macros[sram]
        report.figure(mode, corner, f"{sram} ahead of its inputs", ahead,
                      low=SRAM_AHEAD - SRAM_AHEAD_TOLERANCE, high=SRAM_AHEAD + SRAM_AHEAD_TOLERANCE,
                      source="plan")

    pclk = [row["late_ps"] for row in sinks if tree_of(row, functional_clock) == "pclk"]
    if pclk:
        report.figure(mode, corner, "pclk skew", spread(pclk))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat runs, one MODE_CORNER folder each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--report", help="file for the figures")
    arguments = parser.parse_args()

    report = Report()
    try:
        for corner in arguments.corners:
            functional = read_arrivals(os.path.join(arguments.flat, f"func_{corner}", "clock_arrivals.tsv"))
            functional_clock = {row["pin"]: row["clock"] for row in functional}
            for mode in arguments.modes:
                rows = functional if mode == "func" else read_arrivals(
                    os.path.join(arguments.flat, f"{mode}_{corner}", "clock_arrivals.tsv"))
                judge(report, mode, corner, rows, functional_clock)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL clock_report: cannot run, {error}")
        return 1

    for failure in report.failures:
        print(failure)
    verdict = "FAIL" if report.failures else "PASS"
    print(f"clock_report: {verdict}")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report.lines + report.failures + [f"clock_report: {verdict}"]) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# release_table.py : two releases side by side at every grade
# ============================================================================

import argparse
import json
import math
import os
import re
import shlex
import sys

NOT_RUN = "not run"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

# Level, named as its sign-off runs are, and its name in the hold checks
LEVELS = [
    ("ltr_cluster", "ltr_cluster"),
    ("ltr_top", "ltr_top"),
    ("ltr_top_eco", "ltr_top"),
]
HIERARCHIES = ["ltr_top", "ltr_top_eco"]


class InputError(Exception):
    pass


# ============================================================================
# Sources
# ============================================================================

# One side of the comparison at one grade
class Source:
    def __init__(self, side, grade, root, graded):
        self.side = side
        self.grade = grade
        self.root = root
        self.graded = graded
        self.cache = {}

    def run(self, level):
        if self.root is None:
            return None
        if not self.graded:
            return os.path.join(self.root, "signoff", level)

        # Timing-only runs of another build stand in signoff-only, beside
        # or instead of that build's own runs.
        name = f"{level}-{self.grade}"
        found = [os.path.join(self.root, folder, name) for folder in ("signoff", "signoff-only")
                 if os.path.isdir(os.path.join(self.root, folder, name))]
        if len(found) > 1:
            raise InputError(f"{name} stands in both {found[0]} and {found[1]}")
        return found[0] if found else os.path.join(self.root, "signoff", name)

    def run_name(self, level):
        return level if not self.graded else f"{level}-{self.grade}"

    def checks(self, level):
        if self.root is None:
            return None
        parts = [self.root, "checks"]
        if level == "ltr_top_eco":
            parts.append("eco_all")
        if self.graded:
            parts.append(self.grade)
        return os.path.join(*parts)

    def grade_free_checks(self, level):
        if self.root is None:
            return None
        parts = [self.root, "checks"] + (["eco_all"] if level == "ltr_top_eco" else [])
        return os.path.join(*parts)

    def read(self, path, reader):
        if path is None or not os.path.isfile(path):
            return None
        if path not in self.cache:
            self.cache[path] = reader(path)
        return self.cache[path]

    def report(self, level):
        run = self.run(level)
        if run is None:
            return None
        report = self.read(os.path.join(run, "report.json"), read_report)
        if report is None:
            return None
        if report["name"] != self.run_name(level):
            raise InputError(f"{run}/report.json is run {report['name']}, not {self.run_name(level)}")
        period = report["figures"].get("period_clk_core_ns")
        if period is not None and abs(period * float(self.grade) - 1000.0) > 1.0:
            raise InputError(f"{run}/report.json times clk_core at {period} ns, "
                             f"not the period of {self.grade} MHz")
        return report

    def figure(self, level, key):
        report = self.report(level)
        if report is None or key not in report["figures"]:
            return None
        value = report["figures"][key]
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise InputError(f"{self.run(level)}/report.json gives {key} as {value!r}")
        return value

    def verdict(self, level):
        report = self.report(level)
        if report is None:
            return None
        left_out = report.get("not_run") or []
        if not isinstance(left_out, list):
            raise InputError(f"{self.run(level)}/report.json gives not_run as {left_out!r}")
        text = f"{self.run_name(level)} {report['verdict']}"
        return text + (f", {len(left_out)} checks not run" if left_out else "")

    def flat(self, level, mode, corner):
        checks = self.checks(level)
        path = None if checks is None else os.path.join(checks, "flat", f"{mode}_{corner}.log")
        runs = {self.run_name(name): self.run(name) for name in ("ltr_cluster", level)}
        return self.read(path, lambda name: read_flat(name, mode, corner, self.root, runs))

    def clock(self, level):
        checks = self.checks(level)
        return self.read(None if checks is None else os.path.join(checks, "clock_report.rpt"), read_clock)

    def hold(self, level, design):
        checks = self.checks(level)
        path = None if checks is None else os.path.join(checks, "hold", f"{design}.log")
        return self.read(path, lambda name: read_hold(name, design))

    def budget(self, level, design):
        checks = self.checks(level)
        path = None if checks is None else os.path.join(checks, "hold_budget", design, f"{design}.rpt")
        return self.read(path, read_budget)

    def vt_mix(self, level):
        checks = self.grade_free_checks(level)
        return self.read(None if checks is None else os.path.join(checks, "vt_mix.log"), read_vt_mix)

    def ir_share(self, level):
        checks = self.checks(level)
        return self.read(None if checks is None else os.path.join(checks, "ir_share.log"), read_ir_share)


# ============================================================================
# Readers
# ============================================================================

def unparsed(path, number, line):
    return InputError(f"cannot parse {path} line {number}: {line.rstrip()}")


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise InputError(f"{path} holds no figures")
    for key in ("name", "verdict"):
        if not isinstance(report.get(key), str):
            raise InputError(f"{path} holds no {key}")
    return report


# Tool logs hold the tool's own lines too, so only lines of the check are
# read, and each of those must parse.
FLAT_WNS = re.compile(r"^flat_timing\s+(\w+)\s+(\w+)\s+(setup|hold)\s+wns\s+(-?\d+\.\d+) ps\s+"
                      r"tns\s+(-?\d+\.\d+) ps\s+failing\s+(\d+)$")
FLAT_OTHER = [
    re.compile(r"^flat_timing\s+(\w+)\s+(\w+)\s+exceptions\s+\d+ from .*$"),
    re.compile(r"^flat_timing\s+(\w+)\s+(\w+)\s+parasitics\s+unannotated loaded drivers \d+$"),
    re.compile(r"^flat_timing\s+(\w+)\s+(\w+)\s+(setup|hold)\s+\S+>\S+\s+(-?\d+\.\d+ ps\s+\S.* -> \S.*|no path)$"),
    re.compile(r"^flat_timing (\w+) (\w+): (PASS|FAIL)$"),
]


# Runs that a flat timing session read, as its log names them
FLAT_RUN = re.compile(r"^read \S*?(signoff[^/ ]*)/(ltr_[a-z_]+(-\d+)?)/")


# A run folder may be a link to the run of another name, as the release
# run's ECO checks read the ECO's top under the base top's name, so a folder
# that stands under the build folder is judged by where it leads.
def same_run(root, folder, name, runs):
    candidate = os.path.join(root, folder, name)
    if os.path.isdir(candidate):
        return os.path.realpath(candidate) in {os.path.realpath(run) for run in runs.values()}
    return name in runs


def read_flat(path, mode, corner, root, runs):
    figures = {}
    verdict = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            run = FLAT_RUN.match(line)
            if run and not same_run(root, run.group(1), run.group(2), runs):
                raise InputError(f"{path} line {number} reads run {run.group(1)}/{run.group(2)}, "
                                 f"not {' or '.join(sorted(runs))}")
            if line.startswith("flat_timing ") and line.rstrip().endswith(": PASS"):
                verdict = "PASS"
            if not line.startswith("flat_timing"):
                continue
            text = line.rstrip("\n")
            match = FLAT_WNS.match(text)
            other = None if match else next((pattern.match(text) for pattern in FLAT_OTHER
                                             if pattern.match(text)), None)
            if not match and not other:
                raise unparsed(path, number, line)
            scene = (match or other).group(1, 2)
            if scene != (mode, corner):
                raise InputError(f"{path} line {number} is of {scene[0]} {scene[1]}, not {mode} {corner}")
            if match:
                figures[match.group(3)] = float(match.group(4))
    if verdict == "PASS" and len(figures) < 2:
        raise InputError(f"{path} passes without its setup and hold lines")
    return figures


CLOCK_FIGURE = re.compile(r"^clock_report\s+(func|shift)\s+(SS|TT|FF)\s+(\S.*?)\s+(-?\d+\.\d+) ps(\s+.*)?$")
CLOCK_NOTE = re.compile(r"^clock_report\s+(func|shift)\s+(SS|TT|FF)\s+note: .*$")
CLOCK_VERDICT = re.compile(r"^(clock_report: (PASS|FAIL)|FAIL clock_report.*)$")


def read_clock(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or CLOCK_NOTE.match(text) or CLOCK_VERDICT.match(text):
                continue
            match = CLOCK_FIGURE.match(text)
            if not match:
                raise unparsed(path, number, line)
            mode, corner, name, value = match.group(1, 2, 3, 4)
            figures[(mode, corner, name)] = float(value)
    return figures


HOLD_SHARE = re.compile(r"^hold_buffers\s+(\S+)\s+share\s+(\d+\.\d+) % of (\d+\.\d+) um2, (\d+) buffers\s+limit .*$")
HOLD_SCAN = re.compile(r"^hold_buffers\s+(\S+)\s+scan\s+(\d+\.\d+) % on scan inputs, (\d+) buffers\s+limit .*$")
HOLD_OTHER = [
    re.compile(r"^hold_buffers\s+(\S+)\s+pair\s+\S+ > \S+\s+\d+\s+\d+\.\d+ um2\s+\d+\.\d+ %$"),
    re.compile(r"^hold_buffers (\S+): (PASS|FAIL)$"),
]


def read_hold(path, design):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("hold_buffers"):
                continue
            text = line.rstrip("\n")
            share = HOLD_SHARE.match(text)
            scan = HOLD_SCAN.match(text)
            other = next((pattern.match(text) for pattern in HOLD_OTHER if pattern.match(text)), None)
            match = share or scan or other
            if not match:
                raise unparsed(path, number, line)
            if match.group(1) != design:
                raise InputError(f"{path} line {number} is of {match.group(1)}, not {design}")
            if share:
                figures["all"] = (int(share.group(4)), float(share.group(2)))
            if scan:
                figures["scan inputs"] = (int(scan.group(3)), float(scan.group(2)))
            if text.endswith(": PASS") and "all" not in figures:
                raise InputError(f"{path} passes without its share line")
    return figures


BUDGET_HEAD = re.compile(r"^4\. Hold buffers: (\d+), (\d+\.\d+) um2, (\d+\.\d+) % of (\d+\.\d+) um2 of standard cells.*$")
BUDGET_ROW = re.compile(r"^(\S.*?)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)$")


# Hold buffers by place, from section 4 of a level's hold budget
def read_budget(path):
    places = {}
    cell_area = None
    table = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if cell_area is None:
                head = BUDGET_HEAD.match(text)
                if head:
                    cell_area = float(head.group(4))
                    table = "pairs"
                continue
            if re.match(r"^\d+\. ", text) or text in ("PASS", "FAIL") or text.startswith("FAIL "):
                break
            if not text.strip():
                continue
            if re.match(r"^(launch > capture|place)\s+buffers\s+area_um2\s+share_%$", text):
                table = text.split()[0]
                continue
            row = BUDGET_ROW.match(text)
            if not row:
                raise unparsed(path, number, line)
            if table == "place":
                places[row.group(1)] = (int(row.group(2)), float(row.group(3)))
    if cell_area is None:
        raise InputError(f"{path} has no section of hold buffers")
    if cell_area <= 0:
        raise InputError(f"{path} gives no standard-cell area")
    if not places and table != "place":
        raise InputError(f"{path} has no table of hold buffers by place")
    return {"cell_area": cell_area, "places": places}


VT_LINE = re.compile(r"^vt_mix\s+(\S+)\s+cells\s+(\d+)\s+LVT\s+(\d+\.\d) %\s+RVT\s+(\d+\.\d) %\s+SLVT\s+(\d+\.\d) %.*$")


def read_vt_mix(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or re.match(r"^(vt_mix: (PASS|FAIL)|FAIL vt_mix.*)$", text):
                continue
            match = VT_LINE.match(text)
            if not match:
                raise unparsed(path, number, line)
            figures[match.group(1)] = (int(match.group(2)), float(match.group(5)))
    return figures


IR_LINE = re.compile(r"^ir_share\s+(\S+)\s+(VDD|VSS)\s+(\d+\.\d+) %\s+limit .*$")


def read_ir_share(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or re.match(r"^(ir_share: (PASS|FAIL)|FAIL ir_share.*)$", text):
                continue
            match = IR_LINE.match(text)
            if not match:
                raise unparsed(path, number, line)
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    return figures


# ============================================================================
# Figures
# ============================================================================

def ps(value):
    return None if value is None else f"{value:.1f}"


def slack(source, level, key):
    value = source.figure(level, key)
    return None if value is None else f"{1000.0 * value:.1f}"


def flat_wns(source, level, mode, corner, check):
    figures = source.flat(level, mode, corner)
    return None if figures is None else ps(figures.get(check))


def clock_figure(source, level, mode, corner, name):
    figures = source.clock(level)
    return None if figures is None else ps(figures.get((mode, corner, name)))


# Largest figure of the four partitions, and the partition that gives it
def clock_worst(source, level, mode, corner, pattern):
    figures = source.clock(level)
    if figures is None:
        return None
    found = [(value, re.match(pattern, name).group(1))
             for (line_mode, line_corner, name), value in figures.items()
             if line_mode == mode and line_corner == corner and re.match(pattern, name)]
    if not found:
        return None
    if len(found) != 4:
        raise InputError(f"{source.checks(level)}/clock_report.rpt gives {len(found)} partitions "
                         f"in {mode} {corner}, not four")
    value, partition = max(found)
    return f"{value:.1f} ({partition})"


def hold_count(source, level, design, kind):
    figures = source.hold(level, design)
    if figures is None or kind not in figures:
        return None
    count, share = figures[kind]
    return f"{count:,d} ({share:.2f} %)"


def budget_place(source, level, design, place):
    budget = source.budget(level, design)
    if budget is None:
        return None
    count = 0
    area = 0.0
    for name, (buffers, buffer_area) in budget["places"].items():
        if name == place or (place == "ports" and name.startswith("partition boundary, ")):
            count += buffers
            area += buffer_area
    return f"{count:,d} ({100.0 * area / budget['cell_area']:.2f} %)"


def budget_places(sources, level, design):
    names = set()
    for source in sources:
        budget = source.budget(level, design)
        if budget:
            names.update("ports" if name.startswith("partition boundary, ") else name
                         for name in budget["places"])
    return names


def vt_figure(source, level, row, column):
    figures = source.vt_mix(level)
    if figures is None or row not in figures:
        return None
    cells, slvt = figures[row]
    return f"{cells:,d}" if column == "cells" else f"{slvt:.1f}"


def ir_figure(source, level, row, rail):
    figures = source.ir_share(level)
    if figures is None or (row, rail) not in figures:
        return None
    return f"{figures[(row, rail)]:.3f}"


def number(source, level, key, text):
    value = source.figure(level, key)
    return None if value is None else text.format(value)


# ============================================================================
# Tables
# ============================================================================

def table(heads, rows, aligns):
    cells = [[NOT_RUN if value is None else str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.rjust(width) if align == "r" else text.ljust(width)
                         for text, width, align in zip(row, widths, aligns)).rstrip()

    return [rule, line(heads), rule] + [line(row) for row in cells] + [rule, ""]


def section(number, title, sentence, heads, rows, aligns):
    heading = f"{number}. {title}"
    return [heading, "=" * len(heading), ""] + wrap(sentence) + [""] + table(heads, rows, aligns)


def wrap(text, width=74):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + ([line] if line else [])


def build(columns, labels, command):
    heads = ["Level", "Figure"] + [f"{labels[source.side]}, {source.grade} MHz" for source in columns]
    aligns = "ll" + "r" * len(columns)
    missing = []

    def row(level, figure, value):
        values = [value(source) for source in columns]
        missing.extend(f"{level} {figure} ({labels[source.side]}, {source.grade} MHz)"
                       for source, value in zip(columns, values) if value is None)
        return [level, figure] + values

    out = [".. Generated by scripts/release_table.py with the command", "..", f"..    {command}", ""]
    grades = sorted({source.grade for source in columns})
    title = f"Release {labels['before']} against {labels['after']} at {' and '.join(grades)} MHz"
    out += [title, "=" * len(title), ""]

    # Runs
    rows = []
    for level, _ in LEVELS:
        rows.append(row(level, "sign-off run", lambda source, level=level: source.verdict(level)))
    out += section(1, "Runs", "The sign-off runs read for each column are named below with their "
                   "verdicts. A run that left checks out gives none of their figures, and a figure "
                   "that no run or check gave reads not run.", heads, rows, aligns)

    # Sign-off timing
    rows = []
    for level, _ in LEVELS:
        for check in ("setup", "hold"):
            for mode in MODES:
                for corner in CORNERS:
                    rows.append(row(level, f"{check} {mode} {corner} (ps)", lambda source, level=level, key=
                                    f"{check}_slack_{mode}_{corner}_ns": slack(source, level, key)))
    out += section(2, "Sign-off timing", "The worst setup and hold slack of each level, mode and corner "
                   "is taken from its sign-off report.", heads, rows, aligns)

    # Flat timing
    rows = []
    for level in HIERARCHIES:
        for check in ("setup", "hold"):
            for mode in MODES:
                for corner in CORNERS:
                    rows.append(row(level, f"{check} {mode} {corner} (ps)", lambda source, level=level, mode=mode,
                                    corner=corner, check=check: flat_wns(source, level, mode, corner, check)))
    out += section(3, "Flat timing across the hierarchy", "Flat timing times each top with its four "
                   "partitions in one session, and the worst slack of each mode and corner is listed "
                   "against the top whose runs it read.", heads, rows, aligns)

    # Hold buffers
    rows = []
    for level, design in LEVELS:
        rows.append(row(level, "all (count, share)", lambda source, level=level, design=design:
                        hold_count(source, level, design, "all")))
        rows.append(row(level, "on scan inputs", lambda source, level=level, design=design:
                        hold_count(source, level, design, "scan inputs")))
        places = budget_places(columns, level, design) | {"scan chains", "core logic", "SRAM inputs", "ports"}
        order = ["scan chains", "core logic", "SRAM inputs", "SRAM read data", "crossbar inputs", "ports"]
        for place in order + sorted(places - set(order)):
            if place in places:
                rows.append(row(level, f"by place, {place}", lambda source, level=level, design=design,
                                place=place: budget_place(source, level, design, place)))
    out += section(4, "Hold buffers", "Hold buffers are counted with their share of the standard-cell "
                   "area. The first two rows of each level come from the hold buffer check. The rows by "
                   "place come from the hold budget, which files each buffer under the place of its "
                   "worst hold path (ports are the partition boundary's pins), so its scan chains can "
                   "differ from the check's scan inputs. A place that a budget lists no buffer for "
                   "reads 0.", heads, rows, aligns)

    # Clock trees
    rows = []
    for level in HIERARCHIES:
        for corner in CORNERS:
            rows.append(row(level, f"clk_core insertion, top pin, {corner} (ps)", lambda source, level=level,
                            corner=corner: clock_figure(source, level, "func", corner,
                                                        "clk_core insertion from the top pin")))
            rows.append(row(level, f"clk_core insertion, partition pin, {corner} (ps)", lambda source,
                            level=level, corner=corner: clock_worst(source, level, "func", corner,
                                                                    r"^(u_cluster\d+) clk_core insertion from its clk_core pin$")))
            rows.append(row(level, f"clk_core skew, partition, {corner} (ps)", lambda source, level=level,
                            corner=corner: clock_worst(source, level, "func", corner,
                                                       r"^(u_cluster\d+) clk_core skew$")))
            rows.append(row(level, f"clk_core skew, hierarchy, {corner} (ps)", lambda source, level=level,
                            corner=corner: clock_figure(source, level, "func", corner,
                                                        "clk_core skew across the hierarchy")))
            rows.append(row(level, f"partition clk_core pin spread, {corner} (ps)", lambda source, level=level,
                            corner=corner: clock_figure(source, level, "func", corner,
                                                        "partition clk_core pins spread")))
            rows.append(row(level, f"shift scan_clk skew, partition, {corner} (ps)", lambda source, level=level,
                            corner=corner: clock_worst(source, level, "shift", corner,
                                                       r"^(u_cluster\d+) scan_clk skew over both trees$")))
            rows.append(row(level, f"shift scan_clk skew, hierarchy, {corner} (ps)", lambda source, level=level,
                            corner=corner: clock_figure(source, level, "shift", corner,
                                                        "scan_clk skew across the hierarchy, every tree")))
    out += section(5, "Clock trees", "The clock report of each hierarchy gives the clk_core figures in "
                   "functional mode and the scan_clk skew in shift mode. A partition's figure is the "
                   "largest of its four instances, which is named in parentheses. The partition's "
                   "scan_clk skew is taken over both of its trees.", heads, rows, aligns)

    # Area, power and placement
    rows = []
    for level, design in LEVELS:
        rows.append(row(level, "cell area (um2)", lambda source, level=level:
                        number(source, level, "cell_area_um2", "{:,.1f}")))
        rows.append(row(level, "power at the workload (mW)", lambda source, level=level:
                        number(source, level, "power_mw", "{:.2f}")))
        rows.append(row(level, "placed cells", lambda source, level=level:
                        number(source, level, "placed_cells", "{:,.0f}")))
        rows.append(row(level, "SLVT share of cells (%)", lambda source, level=level, design=design:
                        vt_figure(source, level, design, "slvt")))
        rows.append(row(level, "static IR drop, worst rail (%)", lambda source, level=level:
                        number(source, level, "ir_drop_pct", "{:.3f}")))
    for level in HIERARCHIES:
        rows.append(row(level, "placed cells, whole block", lambda source, level=level:
                        vt_figure(source, level, "placed", "cells")))
        rows.append(row(level, "SLVT share, whole block (%)", lambda source, level=level:
                        vt_figure(source, level, "placed", "slvt")))
        for rail in ("VDD", "VSS"):
            rows.append(row(level, f"static IR drop, levels summed, {rail} (%)", lambda source, level=level,
                            rail=rail: ir_figure(source, level, "sum", rail)))
    out += section(6, "Area, power and placement", "Cell area, power at the bench workload, placed "
                   "cells and the worst rail's static IR drop come from each level's sign-off report. "
                   "A top's power counts its partitions at their own runs and its SRAMs. "
                   "The SLVT shares and the whole block's placed cells come from the Vt mix check, "
                   "which reads the layouts and so serves every grade, and the summed IR drop of the "
                   "partition and each top comes from the IR share check.", heads, rows, aligns)

    return out, missing


# ============================================================================
# Main
# ============================================================================

def fail(text):
    print(f"FAIL release_table: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", help="build folder of the earlier release's run, runs named without a grade")
    parser.add_argument("--before-unsuffixed", metavar="GRADE", default="1000",
                        help="grade at which the --before folder's runs and checks were made")
    parser.add_argument("--before-1100", dest="before_other", metavar="FOLDER",
                        help="timing-only runs (NAME-GRADE) and graded checks of the earlier release's layouts")
    parser.add_argument("--after", required=True, help="build folder whose runs are named NAME-GRADE")
    parser.add_argument("--grades", nargs="+", default=["1000", "1100"])
    parser.add_argument("--before-label", default="1.6.1")
    parser.add_argument("--after-label", default="this build")
    parser.add_argument("--output", help="file written, else the tables are printed")
    arguments = parser.parse_args()

    for folder in (arguments.before, arguments.before_other, arguments.after):
        if folder is not None and not os.path.isdir(folder):
            fail(f"cannot run, {folder} is missing")

    columns = []
    for grade in arguments.grades:
        if not re.fullmatch(r"\d+", grade):
            fail(f"cannot run, grade {grade} is not a frequency in MHz")
        if grade == arguments.before_unsuffixed:
            columns.append(Source("before", grade, arguments.before, graded=False))
        else:
            columns.append(Source("before", grade, arguments.before_other, graded=True))
        columns.append(Source("after", grade, arguments.after, graded=True))

    command = shlex.join(["scripts/release_table.py"] + sys.argv[1:])
    labels = {"before": arguments.before_label, "after": arguments.after_label}
    try:
        lines, missing = build(columns, labels, command)
    except (InputError, OSError) as error:
        fail(str(error))

    text = "\n".join(lines)
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"release_table: {len(columns)} columns, {len(missing)} figures not run, "
              f"written to {arguments.output}")
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

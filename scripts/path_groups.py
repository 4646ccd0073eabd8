#!/usr/bin/env python3
# ============================================================================
# path_groups.py : setup paths by unit and register group
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Fanout, capacitance and slew columns may stand ahead of delay and time.
POINT = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(\S.*?)\s*$")
CAPTURE_PIN = re.compile(r"^\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")

# Lines of a path that carry a delay but name no pin
STEPS = {
    "clock network delay (propagated)",
    "clock network delay (ideal)",
    "clock source latency",
    "clock reconvergence pessimism",
    "clock uncertainty",
    "library setup time",
    "library recovery time",
    "input external delay",
    "output external delay",
    "max_delay",
    "clock gating setup time",
    "data check setup time",
}

HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
RULE = re.compile(r"^-{10,}$")
COLUMNS = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description\s*$")
REMARK = re.compile(r"^\s+\(.*\)\s*$")

# Cells of the kit, whose names end in their flavour; others are macros
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

# Buffers that hold repair adds
HOLD_BUFFER = re.compile(r"^hold\d+$")


class ReportError(Exception):
    pass


def fail(text):
    print(f"FAIL path_groups: {text}")
    sys.exit(1)


# ============================================================================
# Reading the report
# ============================================================================

def read_paths(name):
    paths = []
    path = None
    section = None
    number = 0

    def refuse(text):
        raise ReportError(f"{name}:{number}: {text}")

    with open(name) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            stripped = line.strip()
            if not stripped or RULE.match(stripped) or stripped.startswith("#"):
                continue

            header = HEADER.match(line)
            if header:
                key, value = header.groups()
                if key == "Startpoint":
                    if path is not None and "slack" not in path:
                        refuse("a path ends without its slack")
                    path = {"start": value.split(" (")[0], "start_text": value,
                            "arrival": [], "required": [], "steps": []}
                    paths.append(path)
                    section = "header"
                elif path is None:
                    refuse(f"'{key}' before any Startpoint")
                elif key == "Endpoint":
                    path["end"] = value.split(" (")[0]
                    path["end_text"] = value
                elif key == "Path Group":
                    path["group"] = value
                elif key == "Path Type":
                    if value != "max":
                        refuse(f"path type {value}, only setup paths are listed")
                continue

            if path is None:
                if stripped.startswith("No paths found"):
                    refuse("the report holds no paths")
                refuse(f"unread line '{stripped}'")

            if REMARK.match(line) and section == "header":
                continue
            if COLUMNS.match(line):
                section = "arrival"
                continue

            total = TOTAL.match(line)
            if total:
                value, label = float(total.group(1)), total.group(2)
                if label == "data arrival time":
                    if section == "arrival":
                        path["arrival_time"] = value
                        section = "required"
                elif label == "data required time":
                    if section == "required":
                        path["required_time"] = value
                        section = "summary"
                else:
                    if section != "summary":
                        refuse("slack before the required time")
                    path["slack"] = value
                    section = "done"
                continue

            point = POINT.match(line)
            if point and section in ("arrival", "required"):
                delay, time, edge, pin, cell = point.groups()
                path[section].append((float(delay), float(time), pin, cell.strip()))
                continue

            capture_pin = CAPTURE_PIN.match(line)
            if capture_pin and section == "required":
                time, edge, pin, cell = capture_pin.groups()
                path["required"].append((0.0, float(time), pin, cell.strip()))
                continue

            step = STEP.match(line)
            if step and section in ("arrival", "required"):
                delay, time, label = step.groups()
                if label not in STEPS and not CLOCK_EDGE.match(label):
                    refuse(f"unknown step '{label}'")
                path["steps"].append((section, label, float(delay), float(time)))
                continue
            if section == "summary" and step:
                continue

            refuse(f"unread line '{stripped}'")

    if not paths:
        raise ReportError(f"{name}: the report holds no paths")
    if "slack" not in paths[-1]:
        raise ReportError(f"{name}: the last path ends without its slack")
    return paths


# ============================================================================
# Splitting a path into clock, cell and wire delay
# ============================================================================

def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def is_macro(cell):
    return cell not in ("in", "out") and not KIT_CELL.search(cell)


def split(path):
    points = path["arrival"]
    start = None
    for index, (_, _, pin, _) in enumerate(points):
        if pin == path["start"] or instance_of(pin) == path["start"]:
            start = index
            break
    if start is None:
        raise ReportError(f"path to {path['end']}: startpoint {path['start']} is not on the path")

    launch_steps = [s for s in path["steps"] if s[0] == "arrival"]
    external = sum(delay for _, label, delay, _ in launch_steps if label == "input external delay")
    edge = next((time for _, label, _, time in launch_steps if CLOCK_EDGE.match(label)), 0.0)
    launch = points[start][1] - edge - external

    cell = wire = macro = hold = buffer = regular = 0.0
    stages = 0
    seen = defaultdict(int)
    previous = points[start]
    for point in points[start + 1:]:
        delay, _, pin, master = point
        here, before = instance_of(pin), instance_of(previous[2])
        if here is not None and here == before:
            if is_macro(master):
                macro += delay
            else:
                cell += delay
                stages += 1
                if master.endswith("_ASAP7_75t_R"):
                    regular += delay
                if HOLD_BUFFER.match(here):
                    hold += delay
                elif master.startswith("BUF"):
                    buffer += delay
        else:
            wire += delay
        if here is not None:
            seen[here] += 1
        previous = point

    # Without input pins every line holds a net and a cell together, and
    # the split would read as all wire.
    last = instance_of(points[-1][2])
    for instance, count in seen.items():
        if instance != last and instance != path["start"] and count < 2:
            raise ReportError(f"path to {path['end']}: {instance} stands on a single line, "
                              "so the report lacks input pins and cell and wire delay cannot be told apart")

    data = points[-1][1] - points[start][1]
    if abs(cell + wire + macro - data) > 0.01 * len(points) + 0.01:
        raise ReportError(f"path to {path['end']}: delays add to {cell + wire + macro:.1f}, not {data:.1f}")

    capture_steps = [s for s in path["steps"] if s[0] == "required"]
    capture_edge = next((time for _, label, _, time in capture_steps if CLOCK_EDGE.match(label)), None)
    capture = None
    pessimism = 0.0
    for _, label, delay, _ in capture_steps:
        if label == "clock network delay (propagated)":
            capture = delay
        elif label == "clock reconvergence pessimism":
            pessimism = delay
    # A report with the clock tree expanded gives the capture clock at the
    # register's own pin.
    if capture is None:
        for _, time, pin, _ in path["required"]:
            if instance_of(pin) == path["end"] and capture_edge is not None:
                capture = time - capture_edge
                break
    bounded = any(label == "max_delay" for _, label, _, _ in capture_steps)
    if capture is None and not bounded:
        raise ReportError(f"path to {path['end']}: no propagated capture clock")

    return {"launch": launch, "capture": capture,
            "skew": None if capture is None else capture + pessimism - launch,
            "external": external, "data": data, "cell": cell, "wire": wire, "macro": macro,
            "hold": hold, "buffer": buffer, "regular": regular, "stages": stages}


# ============================================================================
# Groups
# ============================================================================

def family(name, pin=None):
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"^u_cluster\d+$", "u_cluster*", base)
    if pin:
        base += "/" + re.sub(r"\[\d+\]", "", pin)
    return base


def unit(name):
    base = re.sub(r"\$_.*$", "", name)
    if "." not in base:
        return re.sub(r"\[\d+\]", "", base)
    return base.split(".")[0]


def start_family(path):
    points = path["arrival"]
    for index, (_, _, pin, cell) in enumerate(points):
        if pin == path["start"]:
            return "port " + family(pin)
        if instance_of(pin) == path["start"]:
            if is_macro(cell) and index + 1 < len(points):
                return family(path["start"], points[index + 1][2].rsplit("/", 1)[1])
            return family(path["start"])
    return family(path["start"])


def end_family(path):
    last_pin, last_cell = path["arrival"][-1][2], path["arrival"][-1][3]
    if instance_of(last_pin) is None:
        return "port " + family(last_pin)
    if is_macro(last_cell):
        return family(path["end"], last_pin.rsplit("/", 1)[1])
    return family(path["end"])


def end_unit(path):
    last_pin = path["arrival"][-1][2]
    return "ports" if instance_of(last_pin) is None else unit(path["end"])


def summarise(paths, key):
    groups = {}
    for path in paths:
        label = key(path)
        group = groups.setdefault(label, {"count": 0, "failing": 0, "tns": 0.0, "worst": None})
        group["count"] += 1
        if path["slack"] < 0:
            group["failing"] += 1
            group["tns"] += path["slack"]
        if group["worst"] is None or path["slack"] < group["worst"]["slack"]:
            group["worst"] = path
    return sorted(groups.items(), key=lambda item: (item[1]["worst"]["slack"], item[0]))


# ============================================================================
# Report
# ============================================================================

def table(rows, heads, aligns):
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if aligns[column] == "r" else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()
    return "\n".join([rule, line(heads), rule] + [line(row) for row in rows] + [rule])


def share(part, whole):
    return f"{100 * part / whole:.0f}" if whole > 0 else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--run", help="sign-off run folder, for its own worst slack")
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--limit", type=int, default=0, help="groups listed, 0 for all")
    options = parser.parse_args()

    if not os.path.isfile(options.report):
        fail(f"cannot run, {options.report} is missing")
    try:
        paths = read_paths(options.report)
        for path in paths:
            path.update(split(path))
    except ReportError as error:
        fail(f"cannot run, {error}")

    # An endpoint under a path exception can also end a path of its clock's
    # group, and its worst path of all stands for it.
    worst_path = {}
    for path in paths:
        key = (path["group"], path["arrival"][-1][2])
        if key in worst_path:
            fail(f"cannot run, {key[1]} ends two paths of group {key[0]}")
        worst_path[key] = path
    by_end = {}
    for path in paths:
        pin = path["arrival"][-1][2]
        if pin not in by_end or path["slack"] < by_end[pin]["slack"]:
            by_end[pin] = path
    paths = list(by_end.values())

    failing = [path for path in paths if path["slack"] < 0]
    worst = min(paths, key=lambda path: path["slack"])
    ports = sum(1 for path in paths if instance_of(path["arrival"][-1][2]) is None)

    lines = [f".. Generated by scripts/path_groups.py from {options.report}", ""]
    title = f"Setup paths of {options.level} at SS, {options.grade} MHz"
    lines += [title, "=" * len(title), ""]
    lines.append(f"{len(paths)} endpoints ({len(paths) - ports} register and macro pins, {ports} output ports), "
                 f"{len(failing)} failing, worst {worst['slack']:.1f} ps from {worst['start']} to {worst['end']}, "
                 f"total {sum(path['slack'] for path in failing):.1f} ps.")

    signoff_slack = None
    if options.run:
        result = os.path.join(options.run, "report.json")
        if os.path.isfile(result):
            with open(result) as handle:
                figures = json.load(handle).get("figures", {})
            if "setup_slack_func_SS_ns" in figures:
                signoff_slack = 1000 * figures["setup_slack_func_SS_ns"]
                lines.append(f"Sign-off's own figure for func SS reads {signoff_slack:.1f} ps.")
        else:
            lines.append(f"{result} is missing, so sign-off's own figure is not compared.")
    lines.append("")

    heads = ["Unit (endpoint)", "Endpoints", "Failing", "Worst (ps)", "TNS (ps)", "Worst start"]
    rows = [[name, group["count"], group["failing"], f"{group['worst']['slack']:.1f}",
             f"{group['tns']:.1f}", family(group["worst"]["start"])]
            for name, group in summarise(paths, end_unit)]
    lines += ["By unit", "-------", "", table(rows, heads, "lrrrrl"), ""]

    heads = ["Start", "End", "Ends", "Fail", "Worst (ps)", "Data (ps)", "Cell %", "Wire %",
             "Macro %", "Cells", "RVT cell %", "Hold buf (ps)", "Other buf (ps)", "Launch (ps)", "Skew (ps)", "Outside (ps)"]
    grouped = summarise(paths, lambda path: (start_family(path), end_family(path)))
    if options.limit:
        grouped = grouped[:options.limit]
    rows = []
    for (start, end), group in grouped:
        path = group["worst"]
        rows.append([start, end, group["count"], group["failing"], f"{path['slack']:.1f}", f"{path['data']:.1f}",
                     share(path["cell"], path["data"]), share(path["wire"], path["data"]),
                     share(path["macro"], path["data"]), path["stages"], share(path["regular"], path["cell"]),
                     f"{path['hold']:.1f}",
                     f"{path['buffer']:.1f}", f"{path['launch']:.1f}",
                     "-" if path["skew"] is None else f"{path['skew']:.1f}",
                     f"{path['external']:.0f}" if path["external"] else "-"])
    lines += ["By start and end", "----------------", "", table(rows, heads, "llrrrrrrrrrrrrrr"), ""]

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))

    print(f"path_groups {options.level}-{options.grade}: {len(paths)} endpoints, {len(failing)} failing, "
          f"worst {worst['slack']:.1f} ps ({worst['start']} to {worst['end']})"
          + ("" if signoff_slack is None else f", sign-off {signoff_slack:.1f} ps"))
    print(f"path_groups {options.level}-{options.grade}: {len(summarise(paths, end_unit))} units, "
          f"{len(summarise(paths, lambda path: (start_family(path), end_family(path))))} groups, "
          f"written to {options.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# release_breakdown.py : power and hold buffers of a release run, by cause
# ============================================================================

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
HOLD_MARGIN_PS = 10.0
ORIGINS = {}
SCENES = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]


# Library views

def read_lef(path, pins, sizes):
    macro = None
    pin = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


# Layout

def plain(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    nets = {}
    clock_nets = set()
    section = None
    statement = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                components[plain(statement[1])] = statement[2]
            else:
                name = plain(statement[1])
                members = []
                text = " ".join(statement)
                head = text.split(" + ", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    members.append((plain(instance), plain(pin)))
                nets[name] = members
                if "+ USE CLOCK" in text:
                    clock_nets.add(name)
            statement = []
    return components, nets, clock_nets


class Netlist:
    def __init__(self, def_path, lefs):
        self.pins = {}
        self.sizes = {}
        for lef in lefs:
            read_lef(lef, self.pins, self.sizes)
        self.cells, nets, self.clock_nets = read_def(def_path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, members in nets.items():
            for instance, pin in members:
                self.net_of[(instance, pin)] = net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.port_direction(pin) == "input"
        master = self.cells.get(instance)
        direction = self.pins.get(master, {}).get(pin)
        if direction is None:
            direction = self.pins.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin), "input")
        return direction == "output"

    def port_direction(self, pin):
        return self.ports.get(pin, "input")

    def outputs(self, instance):
        master = self.cells[instance]
        return [pin for pin, direction in self.pins.get(master, {}).items() if direction == "output"]


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def unit_of(instance):
    if instance == "PIN":
        return "(output ports)"
    if instance.startswith("spare"):
        return "(spares)"
    head = instance.split(".", 1)
    if len(head) == 1:
        return "(level's own)"
    return re.sub(r"\[.*$", "", head[0])


# Ports come from the netlist, which the DEF's pin section does not name by
# direction as plainly.
def read_ports(verilog):
    ports = {}
    with open(verilog) as channel:
        for line in channel:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                direction, bus, name = match.groups()
                if bus:
                    high, low = map(int, re.findall(r"\d+", bus))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            elif re.match(r"\s*wire\b", line):
                break
    return ports


def load_netlist(run, level, macro_lefs):
    lefs = sorted(glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += macro_lefs
    netlist = Netlist.__new__(Netlist)
    netlist.ports = read_ports(os.path.join(run, "layout/final.v"))
    Netlist.__init__(netlist, os.path.join(run, "layout/final.def"), lefs)
    return netlist


# Power

def read_power(run):
    rows = {}
    with open(os.path.join(run, "power/instances.tsv")) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            rows[row["instance"]] = (float(row["internal_w"]) * 1e3,
                                     float(row["switching_w"]) * 1e3,
                                     float(row["leakage_w"]) * 1e3)
    return rows


def clock_cells(netlist):
    cells = set()
    for net in netlist.clock_nets:
        driver = netlist.driver.get(net)
        if driver and driver[0] != "PIN":
            cells.add(driver[0])
    return cells


def register_units(netlist):
    # Each cell takes the units of the registers, macros and ports in its
    # forward cone, found once per net and kept.
    memo = {}

    def reach(instance):
        if instance in memo:
            return memo[instance]
        memo[instance] = frozenset()
        found = set()
        for pin in netlist.outputs(instance):
            net = netlist.net_of.get((instance, pin))
            for load, _ in netlist.loads.get(net, []):
                master = netlist.cells.get(load)
                if load != "PIN" and master is not None and master not in STANDARD and "." not in load:
                    found.add(load)
                elif load == "PIN" or master is None or is_sequential(master) or master not in STANDARD:
                    found.add(unit_of(load))
                else:
                    found |= reach(load)
        memo[instance] = frozenset(found)
        return memo[instance]

    sys.setrecursionlimit(100000)
    return reach


def origin(instance, master, clocks):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if instance.startswith("spare"):
        return "spare cells"
    if instance in clocks:
        return "clock network"
    if is_sequential(master):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    if instance.startswith(("input", "output")):
        return "port buffers"
    if re.match(r"_\d+_$", instance):
        return "synthesized logic"
    if "." in instance:
        return "instantiated cells"
    return "timing repair"


def origin_table(netlist, power, clocks):
    table = collections.OrderedDict()
    for instance, master in netlist.cells.items():
        if master not in STANDARD:
            continue
        kind = origin(instance, master, clocks)
        if kind is None:
            continue
        internal, switching, leakage = power.get(instance, (0.0, 0.0, 0.0))
        entry = table.setdefault(kind, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += netlist.sizes.get(master, 0.0)
        entry[2] += internal + switching + leakage
    return table


def power_tables(level, run, netlist, figures, partition_mw, macro_mw):
    power = read_power(run)
    clocks = clock_cells(netlist)
    ORIGINS[level] = origin_table(netlist, power, clocks)
    reach = register_units(netlist)
    groups = collections.OrderedDict((name, 0.0) for name in (
        "clock network", "registers", "combinational logic", "hold buffers", "leakage",
        "SRAMs (Liberty)", "SRAMs (stated power)", "partitions"))
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    for instance, (internal, switching, leakage) in power.items():
        master = netlist.cells.get(instance, "")
        dynamic = internal + switching
        if master.startswith("fakeram"):
            groups["SRAMs (Liberty)"] += dynamic + leakage
            units[unit_of(instance)][4] += dynamic + leakage
            continue
        if master == "ltr_cluster":
            groups["partitions"] += partition_mw
            units[instance][4] += partition_mw
            continue
        groups["leakage"] += leakage
        if instance in clocks:
            groups["clock network"] += dynamic
            units["(clock network)"][0] += dynamic
            units["(clock network)"][3] += leakage
            continue
        if is_sequential(master):
            groups["registers"] += dynamic
            column = 1
            share = {unit_of(instance): 1.0}
        else:
            groups["hold buffers" if instance.startswith("hold") else "combinational logic"] += dynamic
            column = 2
            reached = reach(instance) if master in STANDARD else frozenset()
            reached = reached or frozenset(["(unloaded)"])
            share = {unit: 1.0 / len(reached) for unit in reached}
        for unit, part in share.items():
            units[unit][column] += dynamic * part
            units[unit][3] += leakage * part
    srams = sum(1 for master in netlist.cells.values() if master.startswith("fakeram"))
    groups["SRAMs (stated power)"] = srams * macro_mw
    if srams:
        units["u_result_store"][4] += srams * macro_mw
    total = sum(groups.values())
    return groups, units, total


# Hold buffers

def read_slacks(folder):
    scenes = {}
    for mode, corner in SCENES:
        path = os.path.join(folder, f"hold_{mode}_{corner}.tsv")
        if not os.path.isfile(path):
            continue
        table = {}
        with open(path) as channel:
            for row in csv.DictReader(channel, delimiter="\t"):
                values = []
                for key in ("arrival_in_ps", "arrival_out_ps", "slack_out_ps"):
                    try:
                        value = float(row[key])
                    except ValueError:
                        value = None
                    if value is not None and abs(value) > 1e6:
                        value = None
                    values.append(value)
                table[row["instance"]] = values
        scenes[(mode, corner)] = table
    return scenes


def clock_leaf(netlist, instance):
    for pin in ("CLK", "CLKN"):
        net = netlist.net_of.get((instance, pin))
        if net:
            return net
    return None


def clock_gate(netlist, net):
    # The first clock gate above a leaf, else the tree's root
    seen = set()
    while net and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return driver[1] if driver else net
        instance = driver[0]
        master = netlist.cells[instance]
        if master.startswith("ICG"):
            return instance
        if master.startswith(("BUF", "INV", "HB")) and (instance, "A") in netlist.net_of:
            net = netlist.net_of[(instance, "A")]
            continue
        return instance
    return net


def hop_kind(netlist, launch, capture):
    launch_leaf = clock_leaf(netlist, launch)
    capture_leaf = clock_leaf(netlist, capture)
    if launch_leaf == capture_leaf:
        return "same leaf buffer"
    if clock_gate(netlist, launch_leaf) == clock_gate(netlist, capture_leaf):
        return "other leaf, same gate"
    if clock_tree(netlist, launch_leaf) == clock_tree(netlist, capture_leaf):
        return "other gate, same tree"
    return "other clock tree"


def chain_hops(netlist):
    # Every hop of every chain, buffered or not, by its clock relation
    hops = collections.Counter()
    for (instance, pin), net in netlist.net_of.items():
        if pin != "SI" or instance == "PIN":
            continue
        driver = netlist.driver.get(net)
        while driver and driver[0] != "PIN" and netlist.cells[driver[0]].startswith("BUF"):
            driver = netlist.driver.get(netlist.net_of.get((driver[0], "A")))
        if driver is None or driver[0] == "PIN":
            hops["chain head"] += 1
            continue
        hops[hop_kind(netlist, driver[0], instance)] += 1
    return hops


def clock_tree(netlist, net):
    # Walks back through buffers and gates to the clock mux or port.
    seen = set()
    while net and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return driver[1] if driver else net
        instance = driver[0]
        master = netlist.cells[instance]
        inputs = [pin for pin in ("A", "CLK") if (instance, pin) in netlist.net_of]
        if master.startswith(("BUF", "INV", "ICG", "HB")) and inputs:
            net = netlist.net_of[(instance, inputs[0])]
            continue
        return unit_of(instance)
    return net


def hold_causes(netlist, scenes, margin=0.0):
    holds = [name for name in netlist.cells if name.startswith("hold")]
    hold_set = set(holds)

    def output_net(instance):
        return netlist.net_of.get((instance, "Y"))

    def input_net(instance):
        return netlist.net_of.get((instance, "A"))

    def source(instance):
        net = input_net(instance)
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                return ("PIN", net)
            if driver[0] != "PIN" and (driver[0] in hold_set or netlist.cells[driver[0]].startswith("BUF")):
                net = input_net(driver[0])
                continue
            return driver

    def terminals(instance):
        found = []
        stack = [instance]
        while stack:
            current = stack.pop()
            for load in netlist.loads.get(output_net(current), []):
                if load[0] in hold_set:
                    stack.append(load[0])
                else:
                    found.append(load)
        return found

    rows = []
    for instance in holds:
        start = source(instance)
        ends = terminals(instance)
        end_units = {unit_of(load[0]) for load in ends}
        scan_ends = [load for load in ends if load[1] == "SI"]
        if start[0] == "PIN" or any(load[0] == "PIN" for load in ends):
            port = start[1] if start[0] == "PIN" else next(load[1] for load in ends if load[0] == "PIN")
            port = re.sub(r"\[\d+\]$", "", port)
            cause = "boundary"
            detail = "chain head, " + port if scan_ends else port
        elif scan_ends:
            cause = "chain hop"
            detail = hop_kind(netlist, start[0], scan_ends[0][0])
        elif end_units & {"u_rx_crossbar", "u_tx_crossbar"}:
            cause = "crossbar inputs"
            detail = "/".join(sorted(end_units & {"u_rx_crossbar", "u_tx_crossbar"}))
        else:
            cause = "core logic"
            detail = "/".join(sorted(end_units))
        rows.append({"instance": instance, "cause": cause, "detail": detail,
                     "scan": bool(scan_ends), "area": netlist.sizes.get(netlist.cells[instance], 0.0),
                     "start": start, "ends": ends})

    # Zero-margin estimate, one linear run of buffers at a time
    by_name = {row["instance"]: row for row in rows}
    needed = {}
    for row in rows:
        instance = row["instance"]
        driver = netlist.driver.get(input_net(instance))
        if driver and driver[0] in hold_set:
            continue
        run = [instance]
        while True:
            loads = netlist.loads.get(output_net(run[-1]), [])
            nexts = [load[0] for load in loads if load[0] in hold_set]
            if len(loads) != 1 or not nexts:
                break
            run.append(nexts[0])
        end = run[-1]
        slacks = {}
        for scene, table in scenes.items():
            value = table.get(end, [None, None, None])[2]
            if value is not None:
                slacks[scene] = value
        kept = len(run)
        if slacks:
            removed = {scene: 0.0 for scene in slacks}
            kept = 0
            for buffer in reversed(run):
                fits = True
                trial = {}
                for scene in slacks:
                    arrival_in, arrival_out, _ = scenes[scene].get(buffer, [None, None, None])
                    delay = (arrival_out - arrival_in) if arrival_in is not None and arrival_out is not None else None
                    if delay is None:
                        fits = False
                        break
                    trial[scene] = removed[scene] + delay
                    if slacks[scene] - trial[scene] < margin:
                        fits = False
                        break
                if fits and kept == 0:
                    removed = trial
                else:
                    kept += 1
        for position, buffer in enumerate(run):
            needed[buffer] = position < kept
        for buffer in run:
            by_name[buffer]["slack"] = min(slacks.values()) if slacks else None
    # Buffers in trees (a run that branches) are counted as needed.
    for row in rows:
        row["needed"] = needed.get(row["instance"], True)
    return rows


# Tables

def rst_table(header, rows, aligns=None):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        text = "  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths))
        lines.append(text.rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("--slacks", default="build/breakdown")
    parser.add_argument("--json", default=None)
    parser.add_argument("--name", default="release run 1.5")
    options = parser.parse_args()

    release = options.release
    signoff = os.path.join(release, "signoff")
    reports = {level: json.load(open(os.path.join(signoff, level, "report.json")))
               for level in ("ltr_cluster", "ltr_top")}
    figures = {level: report["figures"] for level, report in reports.items()}
    partition_mw = figures["ltr_cluster"]["power_mw"]
    macro_mw = 3.0
    limits = open("signoff/ltr_top.limits.toml").read()
    match = re.search(r"macro_mw\.fakeram_256x128\s*=\s*([0-9.]+)", limits)
    if match:
        macro_mw = float(match.group(1))

    macro_lefs = [os.path.join(LEF_DIR, "fakeram_256x128.lef"),
                  os.path.join(release, "ltr_cluster/views/ltr_cluster.lef")]
    out = []
    source = f"Generated by scripts/release_breakdown.py from {options.name}'s files."
    data = {}
    global STANDARD
    for level in ("ltr_cluster", "ltr_top"):
        run = os.path.join(signoff, level)
        netlist = load_netlist(run, level, macro_lefs)
        STANDARD = {name for name in netlist.pins if name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))}
        groups, units, total = power_tables(level, run, netlist, figures[level], partition_mw, macro_mw)
        reported = figures[level]["power_mw"]
        rows = [[name, number(value), number(100.0 * value / total, 1)] for name, value in groups.items() if value]
        rows.append(["total", number(total), "100.0"])
        out.append(f"power_groups {level} (report {reported:.2f} mW)")
        out.append(".. " + source)
        out.append(rst_table(["Group", "mW", "%"], rows))
        unit_rows = []
        for unit, (clock, registers, logic, leakage, macros) in sorted(units.items(), key=lambda item: -sum(item[1])):
            unit_total = clock + registers + logic + leakage + macros
            if unit_total < 0.005:
                continue
            row = [unit, number(clock), number(registers), number(logic), number(leakage, 3)]
            if level == "ltr_top":
                row.append(number(macros))
            unit_rows.append(row + [number(unit_total)])
        header = ["Unit", "Clock", "Registers", "Logic", "Leakage"] + (["Macros"] if level == "ltr_top" else []) + ["Total mW"]
        out.append(f"power_units {level}")
        out.append(".. " + source)
        out.append(rst_table(header, unit_rows))
        origins = ORIGINS[level]
        area_total = sum(entry[1] for entry in origins.values())
        origin_rows = [[kind, f"{count:,}", number(area, 1), number(100.0 * area / area_total, 1), number(mw)]
                       for kind, (count, area, mw) in sorted(origins.items(), key=lambda item: -item[1][1])]
        origin_rows.append(["total", f"{sum(e[0] for e in origins.values()):,}", number(area_total, 1), "100.0",
                            number(sum(e[2] for e in origins.values()))])
        out.append(f"cell_origins {level} (report cell area {figures[level]['cell_area_um2']:.1f} um2)")
        out.append(".. " + source)
        out.append(rst_table(["Cells", "Count", "um2", "%", "mW"], origin_rows))
        data[level] = {"origins": origins, "groups": groups, "units": {k: v for k, v in units.items()}, "total": total}

        scenes = read_slacks(os.path.join(options.slacks, level)) if level == "ltr_cluster" else {}
        rows = hold_causes(netlist, scenes)
        power = read_power(run)
        for row in rows:
            row["mw"] = sum(power.get(row["instance"], (0.0, 0.0, 0.0)))
        if scenes:
            margins = (0.0, 5.0, HOLD_MARGIN_PS)
            kept_by = {}
            for margin in margins:
                for row in hold_causes(netlist, scenes, margin):
                    entry = kept_by.setdefault(row["cause"], {})
                    count, area = entry.get(margin, (0, 0.0))
                    if row["needed"]:
                        count += 1
                        area += row["area"]
                    entry[margin] = (count, area)
            margin_rows = []
            for cause in sorted(kept_by):
                margin_rows.append([cause] + [f"{kept_by[cause][m][0]} ({kept_by[cause][m][1]:.1f})" for m in margins])
            margin_rows.append(["total"] + [f"{sum(kept_by[c][m][0] for c in kept_by)} ({sum(kept_by[c][m][1] for c in kept_by):.1f})" for m in margins])
            out.append(f"hold_margins {level}: buffers (um2) that routed slack still needs at each margin")
            out.append(".. " + source)
            out.append(rst_table(["Cause"] + [f"{m:.0f} ps" for m in margins], margin_rows))
        cell_area = figures[level]["cell_area_um2"]
        summary = collections.OrderedDict()
        for row in rows:
            key = (row["cause"], row["detail"] if row["cause"] in ("chain hop", "crossbar inputs") else "")
            entry = summary.setdefault(key, [0, 0.0, 0, 0, 0.0, 0.0])
            entry[5] += row["mw"]
            entry[0] += 1
            entry[1] += row["area"]
            entry[2] += 1 if row["needed"] else 0
            entry[3] += 1 if row["scan"] else 0
            entry[4] += 0.0 if row["needed"] else row["area"]
        table = []
        for (cause, detail), (count, area, kept, scan, spare_area, mw) in sorted(summary.items()):
            label = f"{cause}, {detail}" if detail else cause
            table.append([label, count, number(area), number(100.0 * area / cell_area), number(mw, 3), kept if scenes else "-", count - kept if scenes else "-", scan])
        count = len(rows)
        area = sum(row["area"] for row in rows)
        kept = sum(1 for row in rows if row["needed"])
        scan = sum(1 for row in rows if row["scan"])
        scan_area = sum(row["area"] for row in rows if row["scan"])
        margin_area = sum(row["area"] for row in rows if not row["needed"])
        table.append(["total", count, number(area), number(100.0 * area / cell_area), number(sum(row["mw"] for row in rows), 3), kept if scenes else "-", count - kept if scenes else "-", scan])
        out.append(f"hold_causes {level} (cell area {cell_area:.1f} um2; on SI pins {scan_area:.2f} um2, {100.0 * scan_area / cell_area:.2f} %; margin-only {margin_area:.2f} um2)")
        out.append(".. " + source)
        out.append(rst_table(["Cause", "Buffers", "um2", "% of cells", "mW", "Zero margin", "Margin", "On SI"], table))
        hops = chain_hops(netlist)
        buffered = collections.defaultdict(set)
        buffers = collections.Counter()
        kept_hops = collections.Counter()
        for row in rows:
            if row["cause"] == "chain hop":
                end = [load for load in row["ends"] if load[1] == "SI"][0]
                buffered[row["detail"]].add(end)
                buffers[row["detail"]] += 1
                kept_hops[row["detail"]] += 1 if row["needed"] else 0
        hop_rows = []
        for kind in ("same leaf buffer", "other leaf, same gate", "other gate, same tree", "other clock tree", "chain head"):
            if hops[kind] == 0:
                continue
            hop_rows.append([kind, f"{hops[kind]:,}", f"{len(buffered[kind]):,}", f"{buffers[kind]:,}",
                             f"{kept_hops[kind]:,}" if scenes else "-"])
        hop_rows.append(["total", f"{sum(hops.values()):,}", f"{sum(len(v) for v in buffered.values()):,}",
                         f"{sum(buffers.values()):,}", f"{sum(kept_hops.values()):,}" if scenes else "-"])
        out.append(f"chain_hops {level}")
        out.append(".. " + source)
        out.append(rst_table(["Hop", "Hops", "Buffered", "Buffers", "Zero margin"], hop_rows))
        data[level]["hops"] = dict(hops)
        data[level]["hold"] = {"count": count, "area": area, "kept": kept, "scan": scan,
                               "scan_area": scan_area, "margin_area": margin_area}
    print("\n\n".join(out))
    if options.json:
        with open(options.json, "w") as channel:
            json.dump(data, channel, indent=1, default=str)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Placed utilisation may exceed the planned figure by what taps and design
# repair add, and may fall short of it by row rounding.
UTILISATION_BELOW = 2.0
UTILISATION_ABOVE = 8.0

LEVEL_RULES = {
    "ltr_cluster": {"top_layer": "M6", "supply_layer": "M6"},
    "ltr_top":     {"top_layer": "M7", "supply_layer": "M9"},
}

# A top port's buffer may lie this far from its pin, measured between the
# pin and the buffer's middle.
PORT_BUFFER_REACH = 5.0

PORT_GROUPS = (
    ("phy_data", ("phy_rx_data", "phy_tx_data")),
    ("phy_control", ("phy_ctl_", "rst_rx")),
    ("adapter", ("adp_",)),
    ("apb_and_test", ("apb_", "presetn", "scan_")),
    ("core", ("rst_core_n",)),
)

# The partitions stand in a row with channels between them, and clk_core
# enters through the middle channel beside the PHY control port.
PARTITION_MASTER = "ltr_cluster"
CLOCK_PORT = "clk_core"

CORE_PREFIXES = ("adp_", "ctl_", "res_", "sts_")
CORE_SINGLES = ("clk_core", "core_rst_n")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, rule, text):
        self.items.append((rule, text))

    def report(self):
        for rule, text in self.items:
            print(f"FAIL {rule}: {text}")
        print("check_floorplan: " + ("FAIL" if self.items else "PASS"))
        return 1 if self.items else 0


# ============================================================================
# Readers
# ============================================================================

def read_config(path):
    """Settings of a make include, as NAME = value with continued lines."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_macros(paths):
    """Size and pin directions of each LEF macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "shapes": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT" and pin not in macros[name]["shapes"]:
                numbers = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
                macros[name]["shapes"][pin] = tuple(numbers[:4])
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_statements(lines, start):
    """Statements of a DEF section, each '- ... ;' joined into one string."""
    statement = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            return
        if line.startswith("-"):
            statement = [line]
        elif statement:
            statement.append(line)
        if statement and line.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    lines = open(path).read().splitlines()
    design = {"units": 1000, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}, "net_use": {}, "special": {}}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                             max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4]),
                                   int(words[7]), int(words[9]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            sections[words[0]] = index + 1

    for statement in def_statements(lines, sections.get("COMPONENTS", len(lines))):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", statement)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    for statement in def_statements(lines, sections.get("PINS", len(lines))):
        name = statement.split()[1]
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        design["pins"][name] = {
            "net": net.group(1) if net else name,
            "layers": set(layers),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for statement in def_statements(lines, sections.get("NETS", len(lines))):
        name = statement.split()[1]
        body = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["net_use"][name] = use.group(1) if use else "SIGNAL"

    for statement in def_statements(lines, sections.get("SPECIALNETS", len(lines))):
        name = statement.split()[1]
        design["special"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", statement))
    return design


# ============================================================================
# Netlist tracing
# ============================================================================

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.driver = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("use") != "POWER":
                        self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                master = design["components"].get(inst, {}).get("master")
                direction = self.macros.get(master, {}).get("pins", {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
        self.loads = defaultdict(list)
        for (inst, pin), net in self.pin_net.items():
            self.loads[net].append((inst, pin))
        self.roots = {}

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def clock_root(self, net, clock_ports, depth=0):
        """The functional clock port behind a clock net, as the flow finds it."""
        if net is None or depth > 12:
            return ""
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = ""
        source = self.driver.get(net)
        root = ""
        if source and source[0] == "PIN":
            root = source[1] if source[1] in clock_ports else ""
        elif source:
            inst = source[0]
            master = self.master(inst)
            if not re.match(r"(DFF|SDF)", master):
                inputs = ["CLK"] if master.startswith("ICG") else [
                    pin for pin, direction in self.macros[master]["pins"].items()
                    if direction == "INPUT"]
                for pin in inputs:
                    root = self.clock_root(self.pin_net.get((inst, pin)), clock_ports, depth + 1)
                    if root:
                        break
        self.roots[net] = root
        return root


# ============================================================================
# Checks
# ============================================================================

def check_utilisation(design, macros, settings, faults):
    units = design["units"]
    core = sum(count * width for _, _, _, count, _, width in design["rows"])
    rows = {}
    for site, x, y, count, _, step in design["rows"]:
        rows.setdefault(site, (x, y, count, step))
    site_height = None
    for name, macro in macros.items():
        if macro["class"].startswith("CORE") and macro["size"][1] > 0:
            site_height = macro["size"][1]
            break
    core_area = 0.0
    for site, x, y, count, _, step in design["rows"]:
        core_area += count * step / units * site_height
    cell_area = 0.0
    for component in design["components"].values():
        size = macros[component["master"]]["size"]
        if not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += size[0] * size[1]
    utilisation = 100.0 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    print(f"utilisation    {utilisation:.1f} % of {core_area:.1f} um2 (planned {target:.0f} %)")
    if not target - UTILISATION_BELOW <= utilisation <= target + UTILISATION_ABOVE:
        faults.add("utilisation", f"{utilisation:.1f} % is outside {target - UTILISATION_BELOW:.0f} to "
                   f"{target + UTILISATION_ABOVE:.0f} %")


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def check_cluster_pins(design, faults):
    x0, y0, x1, y1 = design["die"]
    south = []
    north = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            faults.add("pins", f"{name} is not placed")
            continue
        lane_pin = name.startswith(("phy_", "fclk_rx", "rst_rx_n"))
        core_pin = name.startswith(CORE_PREFIXES) or name in CORE_SINGLES
        edge = "south" if pin["y"] - y0 < (y1 - y0) / 2 else "north"
        if lane_pin and edge != "south":
            faults.add("pins", f"lane pin {name} is not on the south edge")
        if core_pin and edge != "north":
            faults.add("pins", f"core pin {name} is not on the north edge")
        (south if edge == "south" else north).append((pin["x"], name))

    # Physical lanes west to east, each lane's pins together, and the
    # forwarded clock between lanes 8 and 9
    order = [name for _, name in sorted(south)]
    lanes = []
    for name in order:
        if name.startswith("phy_"):
            lanes.append(bit_of(name) // 16)
        elif name in ("fclk_rx", "rst_rx_n"):
            lanes.append(8.5)
    runs = [lane for index, lane in enumerate(lanes) if index == 0 or lane != lanes[index - 1]]
    if runs != sorted(runs) or len(runs) != len(set(runs)):
        faults.add("pins", "south edge lanes are not in physical order west to east, or a lane is split")
    print(f"south edge     {len(order)} pins, lanes in order {runs == sorted(runs)}")

    # Logical lanes west to east on the north edge
    logical = [bit_of(name) // 16 for _, name in sorted(north)
               if name.startswith(("adp_tx_data", "adp_rx_data"))]
    if logical != sorted(logical):
        faults.add("pins", "north edge adapter words are not in logical lane order west to east")
    print(f"north edge     {len(north)} pins, logical lanes in order {logical == sorted(logical)}")


def check_top_pins(design, faults):
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                     "south": pin["y"] - y0, "north": y1 - pin["y"]}
        edge = min(distances, key=distances.get)
        wanted = ("south" if name.startswith("phy_") else
                  "north" if name.startswith("adp_") else
                  "west" if name.startswith("apb_") else None)
        if wanted and edge != wanted:
            faults.add("pins", f"{name} is on the {edge} edge, not the {wanted}")


def pin_point(design, macros, inst, pin):
    """Middle of a cell or macro pin's first shape, in DEF units."""
    component = design["components"][inst]
    width, height = macros[component["master"]]["size"]
    shape = macros[component["master"]]["shapes"].get(pin, (0.0, 0.0, width, height))
    px = (shape[0] + shape[2]) / 2
    py = (shape[1] + shape[3]) / 2
    if component["orient"] in ("S", "FN"):
        px = width - px
    if component["orient"] in ("S", "FS"):
        py = height - py
    units = design["units"]
    return component["x"] + px * units, component["y"] + py * units


def cell_middle(design, macros, inst):
    component = design["components"][inst]
    width, height = macros[component["master"]]["size"]
    units = design["units"]
    return component["x"] + width * units / 2, component["y"] + height * units / 2


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def check_port_buffers(design, netlist, macros, faults):
    """Each buffered top port has its buffer beside the pin."""
    units = design["units"]
    reach = PORT_BUFFER_REACH * units
    worst = {}
    longest = (0, "")
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        if design["net_use"].get(pin["net"]) == "CLOCK":
            continue
        cells = [(inst, cell_pin) for inst, cell_pin in design["nets"].get(pin["net"], []) if inst != "PIN"]
        phy = name.startswith(("phy_rx_data", "phy_tx_data"))
        if len(cells) != 1 or not is_buffer(netlist.master(cells[0][0])):
            if phy:
                faults.add("port_buffers", f"{name} meets no single buffer at the top")
            continue

        buffer = cells[0][0]
        x, y = cell_middle(design, macros, buffer)
        distance = abs(x - pin["x"]) + abs(y - pin["y"])
        group = next((group for group, prefixes in PORT_GROUPS if name.startswith(prefixes)), "other")
        if distance > worst.get(group, (-1, ""))[0]:
            worst[group] = (distance, name)
        if distance > reach:
            faults.add("port_buffers", f"buffer {buffer} of {name} lies {distance / units:.2f} um "
                       f"from its pin, over {PORT_BUFFER_REACH:g} um")
        if not phy:
            continue

        # Pin to buffer to partition pin, through any repeaters between them
        length = distance
        here = (x, y)
        side = "Y" if cells[0][1] == "A" else "A"
        net = netlist.pin_net.get((buffer, side))
        for _ in range(8):
            ends = [(inst, cell_pin) for inst, cell_pin in design["nets"].get(net, [])
                    if inst not in ("PIN", buffer)]
            if len(ends) != 1:
                break
            inst, cell_pin = ends[0]
            there = pin_point(design, macros, inst, cell_pin)
            length += abs(there[0] - here[0]) + abs(there[1] - here[1])
            if macros[netlist.master(inst)]["class"].startswith("BLOCK") or not is_buffer(netlist.master(inst)):
                break
            buffer = inst
            here = there
            net = netlist.pin_net.get((inst, "Y" if cell_pin == "A" else "A"))
        if length > longest[0]:
            longest = (length, name)

    for group, (distance, name) in sorted(worst.items()):
        print(f"port buffers   {group:<13s} worst {distance / units:7.2f} um from the pin  ({name})")
    if longest[1]:
        print(f"PHY net        longest {longest[0] / units:.2f} um, pin to partition pin  ({longest[1]})")
    if "phy_data" not in worst:
        faults.add("port_buffers", "no PHY data port meets a buffer")


def site_height(macros):
    for macro in macros.values():
        if macro["class"].startswith("CORE") and macro["size"][1] > 0:
            return macro["size"][1]
    return None


def channels(design, macros):
    """Span of each channel between neighbouring partitions, in DEF units:
    the gap itself and the part of it outside both halos."""
    units = design["units"]
    partitions = []
    for name, component in design["components"].items():
        if component["master"] == PARTITION_MASTER:
            width, height = macros[PARTITION_MASTER]["size"]
            halo = component["halo"] or (0, 0, 0, 0)
            partitions.append((component["x"], component["y"], component["x"] + width * units,
                               component["y"] + height * units, halo, name))
    partitions.sort()
    spans = []
    for west, east in zip(partitions, partitions[1:]):
        spans.append({
            "name": f"{west[5]} to {east[5]}",
            "gap": (west[2], east[0]),
            "free": (west[2] + west[4][2], east[0] - east[4][0]),
            "height": (max(west[1], east[1]), min(west[3], east[3])),
        })
    return spans


def check_channels(design, netlist, macros, faults):
    """Rows fill each channel but for the partitions' halos, and the clock
    and PHY control ports in a channel meet fixed buffers inside it."""
    units = design["units"]
    spans = channels(design, macros)
    if not spans:
        faults.add("channels", f"fewer than two {PARTITION_MASTER} partitions, so no channel to check")
        return
    row_height = site_height(macros) * units

    for index, span in enumerate(spans):
        low, high = span["free"]
        bottom, top = span["height"]
        rows = sorted((y, x, x + count * step) for _, x, y, count, _, step in design["rows"]
                      if span["gap"][0] <= x and x + count * step <= span["gap"][1])
        step = max((row[5] for row in design["rows"]), default=1)
        cover = [row for row in rows if row[1] - low < step and high - row[2] < step]
        heights = [y for y, _, _ in cover]
        gaps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper - lower > row_height]
        if not cover:
            faults.add("channels", f"channel {index} ({span['name']}) holds no rows")
            continue
        if heights[0] > bottom or heights[-1] + row_height < top or gaps:
            faults.add("channels", f"rows of channel {index} ({span['name']}) run from "
                       f"{heights[0] / units:.2f} to {(heights[-1] + row_height) / units:.2f} um with "
                       f"{len(gaps)} gaps, short of the partitions' {bottom / units:.2f} to {top / units:.2f} um")
        if len(cover) != len(rows):
            faults.add("channels", f"{len(rows) - len(cover)} rows of channel {index} ({span['name']}) "
                       f"are cut short of the halos")
        print(f"channel {index}      {len(cover)} rows {(high - low) / units:.2f} um wide, "
              f"{low / units:.2f} to {high / units:.2f} um, y {heights[0] / units:.2f} to "
              f"{(heights[-1] + row_height) / units:.2f} um")

    # Ports whose pins face a channel meet fixed buffers inside it
    reach = PORT_BUFFER_REACH * units
    clock_seen = False
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        span = next((span for span in spans if span["gap"][0] < pin["x"] < span["gap"][1]), None)
        if name == CLOCK_PORT:
            clock_seen = True
            if span is None:
                faults.add("clock_entry", f"{name} does not enter through a channel")
                continue
        elif span is None:
            continue
        cells = [inst for inst, _ in design["nets"].get(pin["net"], []) if inst != "PIN"]
        rule = "clock_entry" if name == CLOCK_PORT else "channel_ports"
        if len(cells) != 1:
            faults.add(rule, f"{name} meets {len(cells)} cells at its pin, not a single buffer")
            continue
        if not is_buffer(netlist.master(cells[0])):
            faults.add(rule, f"{name} meets {netlist.master(cells[0])} {cells[0]} at its pin, not a buffer")
            continue
        buffer = cells[0]
        x, y = cell_middle(design, macros, buffer)
        distance = abs(x - pin["x"]) + abs(y - pin["y"])
        status = design["components"][buffer]["status"]
        if distance > reach:
            faults.add(rule, f"buffer {buffer} of {name} lies {distance / units:.2f} um from its pin, "
                       f"over {PORT_BUFFER_REACH:g} um")
        if not span["gap"][0] <= x <= span["gap"][1]:
            faults.add(rule, f"buffer {buffer} of {name} stands outside the channel it enters")
        if status != "FIXED":
            faults.add(rule, f"buffer {buffer} of {name} is {status}, not FIXED")
        if name == CLOCK_PORT:
            print(f"clock entry    {name} meets {netlist.master(buffer)} {buffer} "
                  f"{distance / units:.2f} um from its pin, {status}")
    if not clock_seen:
        faults.add("clock_entry", f"the design has no {CLOCK_PORT} pin")


def check_layers(design, settings, level, faults):
    rules = LEVEL_RULES[level]
    if settings.get("MAX_ROUTING_LAYER") != rules["top_layer"]:
        faults.add("layers", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, "
                   f"the level routes up to {rules['top_layer']}")
    top = int(rules["top_layer"][1:])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {rules["supply_layer"]}:
                faults.add("supply", f"supply pin {name} is on {sorted(pin['layers'])}, "
                           f"not {rules['supply_layer']}")
            continue
        for layer in pin["layers"]:
            if layer.startswith("M") and int(layer[1:]) > top:
                faults.add("layers", f"pin {name} is on {layer}, above {rules['top_layer']}")
    if settings.get("PDN_PIN_LAYER", rules["supply_layer"]) != rules["supply_layer"]:
        faults.add("supply", f"PDN_PIN_LAYER is {settings.get('PDN_PIN_LAYER')}, "
                   f"not {rules['supply_layer']}")
    supply_pins = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        faults.add("supply", "the design has no supply pins")
    print(f"layers         top {settings.get('MAX_ROUTING_LAYER')}, "
          f"{len(supply_pins)} supply pins on {sorted(set().union(*(design['pins'][n]['layers'] for n in supply_pins)))}")


def follow(netlist, design, net, wanted_port):
    """The next SI pin, or the scan_out port, behind a net, through buffers
    and inverter pairs that repair may have put in."""
    frontier = [(net, False)]
    for _ in range(16):
        following = []
        for current, inverted in frontier:
            if not inverted and ("PIN", wanted_port) in design["nets"].get(current, []):
                return "port", None
            for inst, pin in netlist.loads.get(current, []):
                master = netlist.master(inst)
                if pin == "SI" and master.startswith("SDF") and not inverted:
                    return "flop", inst
                if master.startswith(("BUF", "HB")) and pin == "A":
                    following.append((netlist.pin_net.get((inst, "Y")), inverted))
                elif master.startswith("INV") and pin == "A":
                    following.append((netlist.pin_net.get((inst, "Y")), not inverted))
        frontier = [(current, inverted) for current, inverted in following if current]
        if not frontier:
            break
    return None, None


def check_chains(design, netlist, settings, faults):
    chains = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_MAX_LENGTH"])
    clock_ports = settings["SCAN_CLOCK_PORTS"].split()
    first = int(settings.get("SCAN_FIRST_CHAIN") or 0)
    found = 0
    for index in range(first, first + chains):
        port = f"scan_out[{index}]"
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        flops = []
        seen = set()
        kind = None
        while net is not None and len(flops) <= len(design["components"]):
            kind, inst = follow(netlist, design, net, port)
            if kind != "flop" or inst in seen:
                break
            seen.add(inst)
            flops.append(inst)
            net = netlist.pin_net.get((inst, "QN"))
        if not flops or kind != "port":
            faults.add("chains", f"chain {index} does not run from scan_in[{index}] to {port}")
            continue
        found += 1
        domains = {netlist.clock_root(netlist.pin_net.get((inst, "CLK")), clock_ports) for inst in flops}
        edges = [netlist.master(inst).startswith("SDFL") for inst in flops]
        if len(flops) > longest:
            faults.add("chains", f"chain {index} holds {len(flops)} flops, over {longest}")
        if len(domains) != 1 or "" in domains:
            faults.add("chains", f"chain {index} mixes or misses clock domains: {sorted(domains)}")
        if edges != sorted(edges, reverse=True):
            faults.add("chains", f"chain {index} has a falling-edge flop behind a rising-edge one")
        print(f"chain {index}        {len(flops):4d} flops  domain {','.join(sorted(domains))}  "
              f"falling {sum(edges)}")
    if found != chains:
        faults.add("chains", f"{found} chains traced, {chains} planned")


def check_macros(design, macros, faults):
    units = design["units"]
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if not macro["class"].startswith("BLOCK"):
            continue
        if component["status"] != "FIXED":
            faults.add("macros", f"{name} is {component['status']}, not FIXED")
        if component["orient"] not in ("N", "FN", "S", "FS"):
            faults.add("macros", f"{name} is turned {component['orient']}")
        if component["halo"] is None:
            faults.add("macros", f"{name} has no halo to keep cells off")
        print(f"macro          {name} {component['orient']} at "
              f"({component['x'] / units:.2f}, {component['y'] / units:.2f})")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_RULES))
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    lefs = arguments.lef
    if lefs is None:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    macros = read_lef_macros(lefs)
    design = read_def(arguments.def_file)
    missing = {component["master"] for component in design["components"].values()} - set(macros)
    faults = Faults()
    if missing:
        faults.add("views", f"no LEF for {sorted(missing)}")
        return faults.report()
    netlist = Netlist(design, macros)

    check_utilisation(design, macros, settings, faults)
    check_layers(design, settings, arguments.level, faults)
    if arguments.level == "ltr_cluster":
        check_cluster_pins(design, faults)
    else:
        check_top_pins(design, faults)
        check_macros(design, macros, faults)
        check_port_buffers(design, netlist, macros, faults)
        check_channels(design, netlist, macros, faults)
    check_chains(design, netlist, settings, faults)
    return faults.report()


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# budget_view.py : partition timing view from its port budgets
# ============================================================================
"""Write a Liberty view of a hardened partition whose arcs are the budgets
that the partition's constraints give its ports, and nothing of its layout.

An input with an input delay of D on a clock of period T gets a setup arc
of T - D to that clock's port, and an output with an output delay of D gets
a clock-to-output arc of T - D. Ports without such a budget get no arc.
"""

import argparse
import os
import re
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+|\$\w+)\s+\[get_ports\s+(\S+)\]")
GRADE_TABLE = re.compile(r"^set\s+(\w+)\s+\[dict\s+get\s+\{([^}]*)\}\s+\$::env\((\w+)\)\]")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]")
DELAY = re.compile(r"^set_(input|output)_delay\s+(.*?)\s+-max\s+([0-9.]+)\s+\[get_ports\s+\{([^}]*)\}\]")


def fail(message):
    print(f"FAIL budget_view: {message}")
    sys.exit(1)


def read_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"^module\s+{module}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*(wire|reg|assign|endmodule)\b", line):
                break
            match = PORT_DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((name, direction, None if high is None else (int(high), int(low))))
    if not ports:
        fail(f"no ports of module {module} in {netlist}")
    return ports


def read_area(lef, module):
    inside = False
    with open(lef) as handle:
        for line in handle:
            if re.match(rf"^\s*MACRO\s+{module}\b", line):
                inside = True
            match = re.match(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if inside and match:
                return float(match.group(1)) * float(match.group(2))
    fail(f"no SIZE of macro {module} in {lef}")


def read_budgets(sdc):
    clocks = {}
    references = {}
    variables = {}
    budgets = []
    with open(sdc) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = GRADE_TABLE.match(line)
            if match:
                name, table, key = match.groups()
                entries = dict(zip(table.split()[0::2], table.split()[1::2]))
                if key not in os.environ or os.environ[key] not in entries:
                    fail(f"{sdc} line {number}: {key} gives no entry of {{{table}}}")
                variables[name] = float(entries[os.environ[key]])
                continue
            match = CLOCK.match(line)
            if match:
                period = match.group(2)
                if period.startswith("$"):
                    if period[1:] not in variables:
                        fail(f"{sdc} line {number}: {period} is not set")
                    period = variables[period[1:]]
                clocks[match.group(1)] = (float(period), match.group(3))
                continue
            match = REFERENCE.match(line)
            if match:
                references[match.group(1)] = match.group(2)
                continue
            match = DELAY.match(line)
            if match:
                kind, options, delay, patterns = match.groups()
                clock = re.search(r"-clock\s+(\S+)", options)
                if clock:
                    clock = clock.group(1)
                else:
                    variable = re.search(r"\{\*\}\$(\w+)", options)
                    if not variable or variable.group(1) not in references:
                        fail(f"{sdc} line {number}: no clock for the delay")
                    clock = references[variable.group(1)]
                budgets.append((kind, clock, float(delay), patterns.split()))
    if not clocks:
        fail(f"no clocks in {sdc}")
    return clocks, budgets


def bit_names(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def glob_match(pattern, name):
    expression = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(expression, name) is not None


def arc_lines(kind, clock_port, value, transition):
    value = f"{value:.1f}"
    if kind == "input":
        return [
            "      timing() {",
            f'        related_pin : "{clock_port}";',
            "        timing_type : setup_rising;",
            f'        rise_constraint(scalar) {{ values("{value}"); }}',
            f'        fall_constraint(scalar) {{ values("{value}"); }}',
            "      }",
        ]
    return [
        "      timing() {",
        f'        related_pin : "{clock_port}";',
        "        timing_type : rising_edge;",
        f'        cell_rise(scalar) {{ values("{value}"); }}',
        f'        cell_fall(scalar) {{ values("{value}"); }}',
        f'        rise_transition(scalar) {{ values("{transition:.1f}"); }}',
        f'        fall_transition(scalar) {{ values("{transition:.1f}"); }}',
        "      }",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist that declares the partition's ports")
    parser.add_argument("--module", required=True)
    parser.add_argument("--sdc", required=True, help="the partition's functional constraints")
    parser.add_argument("--capacitance", type=float, required=True, help="every pin's capacitance, fF")
    parser.add_argument("--transition", type=float, required=True, help="every output's transition, ps")
    parser.add_argument("--lef", required=True, help="the partition's abstract, for its outline")
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.module)
    area = read_area(arguments.lef, arguments.module)
    clocks, budgets = read_budgets(arguments.sdc)
    clock_ports = {port: name for name, (period, port) in clocks.items()}
    names = {name for name, _, _ in ports}
    for name, (period, port) in clocks.items():
        if port not in names:
            fail(f"clock {name} names port {port}, which the netlist lacks")

    # The budget of each bit, the last matching line winning as in the SDC
    budget_of = {}
    for kind, clock, delay, patterns in budgets:
        if clock not in clocks:
            fail(f"a delay names clock {clock}, which {arguments.sdc} does not create")
        period, clock_port = clocks[clock]
        matched = False
        for name, direction, width in ports:
            for bit in bit_names(name, width):
                if any(glob_match(pattern, bit) for pattern in patterns):
                    if direction != kind:
                        fail(f"an {kind} delay names port {bit}, an {direction}")
                    budget_of[bit] = (clock_port, period - delay)
                    matched = True
        if not matched:
            fail(f"{kind} delay on {' '.join(patterns)} matches no port")

    lines = [
        f"/* {arguments.module} port budgets, from {arguments.sdc}, written by scripts/budget_view.py */",
        f"library ({arguments.module}_budget) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        "  capacitive_load_unit (1,fF);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        f"  nom_voltage : {arguments.voltage};",
        f'  voltage_map("VDD", {arguments.voltage});',
        '  voltage_map("VSS", 0.00);',
    ]
    for name, _, width in ports:
        if width is not None:
            high, low = width
            lines += [
                f'  type ("{name}") {{',
                "    base_type : array;",
                "    data_type : bit;",
                f"    bit_width : {abs(high - low) + 1};",
                f"    bit_from : {high};",
                f"    bit_to : {low};",
                "  }",
            ]
    lines += [
        f'  cell ("{arguments.module}") {{',
        f"    area : {area:.3f};",
        "    is_macro_cell : true;",
        '    pg_pin("VDD") { pg_type : primary_power; voltage_name : "VDD"; }',
        '    pg_pin("VSS") { pg_type : primary_ground; voltage_name : "VSS"; }',
    ]
    arcs = 0
    for name, direction, width in ports:
        if width is not None:
            lines += [f'    bus("{name}") {{', f"      bus_type : {name};", f"      direction : {direction};"]
        for bit in bit_names(name, width):
            pin = [f"      direction : {direction};", f"      capacitance : {arguments.capacitance:.4f};"]
            if bit in clock_ports:
                pin.append("      clock : true;")
            if bit in budget_of:
                clock_port, value = budget_of[bit]
                if value <= 0:
                    fail(f"port {bit} has no time left inside ({value:.1f} ps)")
                pin += arc_lines(direction, clock_port, value, arguments.transition)
                arcs += 1
            lines += [f'    pin("{bit}") {{'] + pin + ["    }"]
        if width is not None:
            lines += ["    }"]
    lines += ["  }", "}"]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"budget_view {arguments.module}: {len(ports)} ports, {arcs} pins with a budget arc, {arguments.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains of a netlist, traced from scan_out
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

# Spare cells are tied off and stand on no chain.
SPARE_PREFIX = "spare_"
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


# ============================================================================
# Netlist reading
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text):
    """Splits on commas outside brackets, parentheses and braces."""
    parts = []
    depth = 0
    current = []
    for token in re.findall(r"\\\S+\s|[^,(){}\[\]\\]+|.", text):
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(token)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def bits(expression, module):
    """Net bits of an expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top_level(expression[1:-1]):
            result.extend(bits(part, module))
        return result
    if re.fullmatch(r"\d*'[bB][01xz_]+", expression):
        digits = expression.split("'")[1][1:].replace("_", "")
        return ["1'b" + digit for digit in digits]
    match = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1).strip(), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    match = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+)\]", expression)
    if match:
        return [f"{match.group(1).strip()}[{match.group(2)}]"]
    name = expression.strip()
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(2).split(";"):
                read_statement(module, statement.strip())
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
    if declaration:
        kind, high, low, names = declaration.groups()
        for name in split_top_level(names):
            if high is not None:
                module.widths[name] = (int(high), int(low))
            if kind != "wire":
                module.ports[name] = kind
        return
    assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
    if assign:
        module.assigns.append((assign.group(1), assign.group(2)))
        return
    instance = re.match(rf"({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
    if instance and instance.group(1) not in ("module", "endmodule"):
        pins = {}
        for connection in split_top_level(instance.group(3)):
            pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if pin:
                pins[pin.group(1)] = pin.group(2).strip()
        module.instances.append((instance.group(1), instance.group(2).strip(), pins))


# ============================================================================
# Tracing
# ============================================================================

def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL"))


class Tracer:
    def __init__(self, modules, clocks):
        self.modules = modules
        self.clocks = set(clocks)
        self.drivers = {}
        self.roots = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            for pin, expression in pins.items():
                if child is not None:
                    if child.ports.get(pin) != "output":
                        continue
                elif pin not in OUTPUT_PINS:
                    continue
                nets = bits(expression, module)
                for index, net in enumerate(nets):
                    drivers[net] = (cell, name, pin, len(nets) - 1 - index, pins)
        for left, right in module.assigns:
            for net, source in zip(bits(left, module), bits(right, module)):
                drivers[net] = ("assign", None, None, 0, {"A": source})
        self.drivers[module.name] = drivers
        return drivers

    def clock_ports(self, module, net):
        """Functional clock ports that reach a net. Clock gates are followed
        through their clock input alone, other cells through every input,
        and flops end the search."""
        key = (module.name, net)
        if key in self.roots:
            return self.roots[key]
        self.roots[key] = set()
        port = re.sub(r"\[\d+\]$", "", net)
        driver = self.driver_map(module).get(net)
        if module.ports.get(port) == "input":
            found = {port} & self.clocks
        elif driver is None:
            found = set()
        else:
            cell, _, _, _, pins = driver
            if cell == "assign":
                inputs = [pins["A"]]
            elif cell in self.modules or is_flop(cell):
                inputs = []
            elif cell.startswith("ICG"):
                inputs = [pins["CLK"]]
            else:
                inputs = [expression for pin, expression in pins.items() if pin not in OUTPUT_PINS]
            found = set()
            for expression in inputs:
                for bit in bits(expression, module):
                    found |= self.clock_ports(module, bit)
        self.roots[key] = found
        return found

    def domain(self, module, pins):
        nets = bits(pins.get("CLK", ""), module)
        return self.clock_ports(module, nets[0]) if nets and nets[0] else set()

    def trace(self, module, out_bit, scan_in, path):
        """Returns the scan_in bit and the chain, head first, as a list of
        (instance path, cell, clock ports, clock net) and the count of
        inverters on the way."""
        drivers = self.driver_map(module)
        net = out_bit
        flops = []
        inverters = 0
        seen = set()
        while True:
            match = re.fullmatch(rf"{re.escape(scan_in)}\[(\d+)\]", net)
            if match:
                return int(match.group(1)), flops, inverters
            if net in seen or net not in drivers:
                raise ValueError(f"{path or module.name}: chain from {out_bit} stops at net {net}")
            seen.add(net)
            cell, name, pin, index, pins = drivers[net]
            if cell == "assign":
                net = bits(pins["A"], module)[0]
            elif cell.startswith("BUF"):
                net = bits(pins["A"], module)[0]
            elif cell.startswith(("INV", "CKINV")):
                inverters += 1
                net = bits(pins["A"], module)[0]
            elif is_scan_flop(cell):
                clock = bits(pins.get("CLK", ""), module)
                flops.insert(0, (path + name, cell, self.domain(module, pins), path + (clock[0] if clock else "")))
                net = bits(pins["SI"], module)[0]
            elif cell in self.modules:
                child = self.modules[cell]
                port = f"{pin}[{index}]" if pin in child.widths else pin
                first, inner, inner_inverters = self.trace(child, port, scan_in, f"{path}{name}/")
                flops = inner + flops
                inverters += inner_inverters
                inputs = bits(pins[scan_in], module)
                net = inputs[len(inputs) - 1 - first]
            else:
                raise ValueError(f"{path or module.name}: chain from {out_bit} reaches {cell} {name}")

    def count_scan_flops(self, module):
        """Scan flops of the function and spare scan flops."""
        total = spares = 0
        for cell, name, _ in module.instances:
            if is_scan_flop(cell):
                if name.startswith(SPARE_PREFIX):
                    spares += 1
                else:
                    total += 1
            elif cell in self.modules:
                inner, inner_spares = self.count_scan_flops(self.modules[cell])
                total += inner
                spares += inner_spares
        return total, spares


def leaf_runs(flops):
    """Clock nets of the rising-edge flops of a chain, and the runs of
    neighbouring flops on one net. A chain in clock order visits each net
    once, so the two are equal. The falling-edge head is ordered by place."""
    nets = [net for _, cell, _, net in flops if not cell.startswith("SDFL")]
    runs = sum(1 for index, net in enumerate(nets) if index == 0 or net != nets[index - 1])
    return len(set(nets)), runs


def shift_latency(flops):
    """Shift cycles from scan_in to scan_out, with scan_in set just after a
    rising edge and scan_out sampled after the falling edge. Positions are
    counted in half cycles, rising edges even and falling edges odd."""
    position = 0
    for _, cell, _, _ in flops:
        parity = 1 if cell.startswith("SDFL") else 0
        position += 1
        if position % 2 != parity:
            position += 1
    return position // 2


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock-ports", nargs="+", default=["clk_core", "fclk_rx", "pclk"],
                        help="functional clock ports that name a flop's domain, in any module")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--report", required=True, help="chain table to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    top = modules[args.top]
    tracer = Tracer(modules, args.clock_ports)
    high, low = top.widths[args.scan_out]

    chains = []
    errors = []
    for port in range(low, high + 1):
        try:
            first, flops, inverters = tracer.trace(top, f"{args.scan_out}[{port}]", args.scan_in, "")
        except ValueError as error:
            errors.append(str(error))
            continue
        if first != port:
            errors.append(f"chain {port} starts at {args.scan_in}[{first}]")
        falling = sum(1 for _, cell, _, _ in flops if cell.startswith("SDFL"))
        leaves, runs = leaf_runs(flops)
        invert = (len(flops) + inverters) % 2
        domains = set().union(*(domain for _, _, domain, _ in flops)) if flops else set()
        domain = "+".join(sorted(domains)) or "-"
        chains.append((port, len(flops), falling, inverters, shift_latency(flops), invert, leaves, runs,
                       domain, flops))

    on_chains = [name for chain in chains for name, _, _, _ in chain[9]]
    total, spares = tracer.count_scan_flops(top)
    if len(set(on_chains)) != len(on_chains):
        errors.append("a scan flop is on two chains")
    if len(on_chains) != total:
        errors.append(f"{total} scan flops, {len(on_chains)} of them on chains")

    with open(args.report, "w") as report:
        report.write(f"{'chain':>5}  {'flops':>5}  {'falling':>7}  {'inverters':>9}  {'latency':>7}  invert  "
                     f"{'leaves':>6}  {'runs':>5}  {'domain':12}  head\n")
        for port, length, falling, inverters, latency, invert, leaves, runs, domain, flops in chains:
            head = flops[0][0] if flops else "-"
            report.write(f"{port:>5}  {length:>5}  {falling:>7}  {inverters:>9}  {latency:>7}  {invert:>6}  "
                         f"{leaves:>6}  {runs:>5}  {domain:12}  {head}\n")
        report.write(f"scan flops {total}, on chains {len(on_chains)}, spare {spares}\n")
        for error in errors:
            report.write(f"error: {error}\n")

    count = len(chains)
    with open(args.include, "w") as include:
        include.write(f"localparam int SCAN_WIDTH = {high - low + 1};\n")
        include.write(f"localparam int SCAN_CHAINS = {count};\n")
        include.write(f"localparam int SCAN_PORT [{count}] = '{{{', '.join(str(c[0]) for c in chains)}}};\n")
        include.write(f"localparam int SCAN_LENGTH [{count}] = '{{{', '.join(str(c[1]) for c in chains)}}};\n")
        include.write(f"localparam int SCAN_LATENCY [{count}] = '{{{', '.join(str(c[4]) for c in chains)}}};\n")
        include.write(f"localparam bit SCAN_INVERT [{count}] = '{{{', '.join(str(c[5]) for c in chains)}}};\n")

    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 1 if errors or not chains else 0


if __name__ == "__main__":
    sys.exit(main())

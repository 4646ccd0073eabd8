#!/usr/bin/env python3
# ============================================================================
# clock_coupling.py : clock nets' capacitance and nearest ECO wires
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import numpy

from eco_wiring import def_units, net_statements, net_shapes, via_layers

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def layer_widths(lefs):
    """Default wire width of each routing layer, in microns."""
    widths = {}
    for lef in lefs:
        layer = None
        with open(lef) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif layer and words[:1] == ["WIDTH"]:
                    widths.setdefault(layer, float(words[1]))
                elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                    layer = None
    return widths


def rule_widths(path):
    """Wire width of each non-default rule by layer, in DEF units."""
    rules = defaultdict(dict)
    with open(path) as source:
        rule = None
        for line in source:
            if line.startswith("NONDEFAULTRULES"):
                rule = ""
            elif line.startswith("END NONDEFAULTRULES"):
                break
            elif rule is not None:
                words = line.split()
                if words[:1] == ["-"]:
                    rule = words[1]
                elif words[:3] == ["+", "LAYER"] or (words[:1] == ["+"] and words[1:2] == ["LAYER"]):
                    rules[rule][words[2]] = int(words[4])
    return rules


def spef_caps(path, wanted):
    """Total capacitance in fF of the wanted nets."""
    names, caps, scale = {}, {}, 1.0
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(words[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return caps


def rectangles(shapes, width_of, units):
    """Wire shapes of one net as rectangles in microns, by layer."""
    result = defaultdict(list)
    for layer, items in shapes.items():
        for item in items:
            if item[0] == "wire":
                half = width_of(layer) / 2
                _, _, axis, track, low, high = item
                low, high, track = low / units, high / units, track / units
                if axis == "h":
                    result[layer].append((low - half, track - half, high + half, track + half))
                else:
                    result[layer].append((track - half, low - half, track + half, high + half))
            elif item[0] == "rect":
                result[layer].append(tuple(value / units for value in item[1:]))
    return result


def gaps(targets, others):
    """Least edge distance from each target rectangle to any of the others."""
    if not len(others):
        return numpy.full(len(targets), numpy.inf)
    targets = numpy.asarray(targets)[:, None, :]
    others = numpy.asarray(others)[None, :, :]
    dx = numpy.maximum(0, numpy.maximum(targets[..., 0] - others[..., 2], others[..., 0] - targets[..., 2]))
    dy = numpy.maximum(0, numpy.maximum(targets[..., 1] - others[..., 3], others[..., 1] - targets[..., 3]))
    return numpy.hypot(dx, dy).min(axis=1)


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--nets", required=True, help="the ECO's own nets, one a line")
    parser.add_argument("--before", nargs="+", required=True, help="CORNER=SPEF before the ECO")
    parser.add_argument("--after", nargs="+", required=True, help="CORNER=SPEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    parser.add_argument("--min-gap", nargs="+", required=True,
                        help="LAYER=UM, least distance of an ECO wire beside a clock wire on that layer")
    parser.add_argument("--max-change", type=float, required=True, help="largest change of a clock net's capacitance, fF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    try:
        min_gap = {layer: float(value) for layer, value in (entry.split("=", 1) for entry in arguments.min_gap)}
        before = dict(entry.split("=", 1) for entry in arguments.before)
        after = dict(entry.split("=", 1) for entry in arguments.after)
        if sorted(before) != sorted(after):
            raise ValueError(f"corners {sorted(before)} before and {sorted(after)} after")
        listed = {line.strip() for line in open(arguments.nets) if line.strip()}
        units = def_units(arguments.def_path)
        vias = via_layers(arguments.lef, arguments.def_path)
        widths = layer_widths(arguments.lef)
        rules = rule_widths(arguments.def_path)
        clocks, eco = {}, defaultdict(list)
        for name, text in net_statements(arguments.def_path):
            name = name.replace("\\", "")
            if re.search(r"\+\s+USE\s+CLOCK\b", text):
                rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", text)
                rule = rules.get(rule.group(1), {}) if rule else {}
                width_of = lambda layer, rule=rule: rule[layer] / units if layer in rule else widths[layer]
                clocks[name] = rectangles(net_shapes(text, vias), width_of, units)
            elif name in listed:
                for layer, boxes in rectangles(net_shapes(text, vias), widths.get, units).items():
                    eco[layer].extend(boxes)
        if not clocks:
            raise ValueError(f"{arguments.def_path} has no clock net")
        caps_before = {corner: spef_caps(path, clocks) for corner, path in before.items()}
        caps_after = {corner: spef_caps(path, clocks) for corner, path in after.items()}
        for corner in before:
            for side, caps in (("before", caps_before[corner]), ("after", caps_after[corner])):
                absent = sorted(set(clocks) - set(caps))
                if absent:
                    raise ValueError(f"{len(absent)} clock nets missing from the {side} SPEF of {corner}, "
                                     f"first {absent[0]}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL clock_coupling {level}: cannot run, {error}")
        return 1

    # Nearest ECO wire on each clock wire's own layer and on the layers
    # above and below it, where a gap of zero is a crossing
    rows, faults = [], []
    corners = sorted(before)
    for name in sorted(clocks):
        nearest = {}
        for layer, boxes in clocks[name].items():
            number = layer_number(layer)
            if number is None:
                continue
            for offset, key in ((0, "same"), (-1, "below"), (1, "above")):
                others = eco.get(f"M{number + offset}", [])
                gap = float(gaps(boxes, others).min()) if others else numpy.inf
                if offset == 0 and gap < min_gap.get(layer, 0.0):
                    faults.append(f"ECO wire {gap:.3f} um beside clock net {name} on {layer}, "
                                  f"under {min_gap[layer]} um")
                if gap < nearest.get(key, (numpy.inf, ""))[0]:
                    nearest[key] = (gap, layer if offset == 0 else f"M{number + offset}")
        changes = {corner: caps_after[corner][name] - caps_before[corner][name] for corner in corners}
        rows.append((name, changes, nearest))
        worst = max(changes.values(), key=abs)
        if abs(worst) > arguments.max_change:
            faults.append(f"clock net {name} changed by {worst:+.3f} fF")

    def place(entry):
        gap, layer = entry
        return "-" if gap == numpy.inf else f"{gap:.3f} {layer}"

    changed = [row for row in rows if any(value != 0 for value in row[1].values())]
    near = [row for row in rows if row[2].get("same", (numpy.inf,))[0] < 2.0
            or row[2].get("below", (numpy.inf,))[0] == 0 or row[2].get("above", (numpy.inf,))[0] == 0]
    with open(arguments.report, "w") as report:
        report.write(f"clock nets of {arguments.def_path}: {len(clocks)}, ECO wires on "
                     f"{' '.join(sorted(eco)) or 'no layer'}\n")
        for corner in corners:
            total_before = sum(caps_before[corner][name] for name in clocks)
            total_after = sum(caps_after[corner][name] for name in clocks)
            moved = sum(1 for row in rows if row[1][corner] != 0)
            report.write(f"{corner}: {moved} clock nets changed, total {total_before:.3f} -> "
                         f"{total_after:.3f} fF ({total_after - total_before:+.3f})\n")
        report.write(f"\n{'clock net':34}" + "".join(f"{corner + ' fF':>18}" for corner in corners)
                     + f"{'same layer um':>18}{'below um':>14}{'above um':>14}\n")
        for name, changes, nearest in sorted({row[0]: row for row in changed + near}.values(),
                                             key=lambda row: -max(abs(value) for value in row[1].values())):
            report.write(f"{name:34}")
            for corner in corners:
                report.write(f"{caps_before[corner][name]:>8.3f} {changes[corner]:>+8.3f} ")
            report.write(f"{place(nearest.get('same', (numpy.inf, ''))):>18}"
                         f"{place(nearest.get('below', (numpy.inf, ''))):>14}"
                         f"{place(nearest.get('above', (numpy.inf, ''))):>14}\n")

    with open(arguments.report) as report:
        for line in report:
            print(f"clock_coupling {level:12} {line.rstrip()}")
    for fault in faults[:20]:
        print(f"FAIL clock_coupling {level}: {fault}")
    if len(faults) > 20:
        print(f"FAIL clock_coupling {level}: {len(faults) - 20} more faults")
    if faults:
        print(f"clock_coupling {level}: FAIL")
        return 1
    print(f"clock_coupling {level}: PASS, {len(clocks)} clock nets within {arguments.max_change} fF, "
          f"every ECO wire beside a clock wire at its layer's spacing or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())

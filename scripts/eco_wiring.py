#!/usr/bin/env python3
# ============================================================================
# eco_wiring.py : ECO wiring against its start DEF, by net and layer
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def net_statements(path):
    """Each net of the NETS section as its name and its joined text."""
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                break
        else:
            raise ValueError(f"{path} has no NETS section")
        name, parts = None, []
        for line in source:
            if line.startswith("END NETS"):
                return
            text = line.strip()
            if text.startswith("- "):
                name, parts = text.split()[1], []
            parts.append(text)
            if name is not None and text.endswith(";"):
                yield name, " ".join(parts)
                name = None


def via_layers(lefs, def_path):
    """Layers of each via, from the technology LEF and the DEF's VIAS."""
    layers = {}
    for lef in lefs:
        name = None
        with open(lef) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = []
                elif name and words[:1] == ["LAYER"]:
                    layers[name].append(words[1])
                elif name and words[:1] == ["END"]:
                    name = None
    with open(def_path) as source:
        inside = False
        for line in source:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.strip().startswith("- "):
                name = line.split()[1]
                listed = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                layers[name] = list(listed.groups()) if listed else sorted(set(re.findall(r"\+\s+RECT\s+(\S+)", line)))
    return layers


def def_units(path):
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} gives no distance units")


def merged(intervals):
    """Touching and overlapping intervals joined."""
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return [tuple(interval) for interval in result]


def net_shapes(text, vias):
    """Shapes of a net by layer, wires merged along their tracks, so that a
    wire split at a new branch reads as before."""
    match = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)\s*(?:\+\s+(?:USE|PROPERTY|SOURCE|WEIGHT)\b.*)?;$", text)
    if not match:
        return {}
    lines = defaultdict(list)
    others = defaultdict(set)
    for statement in re.split(r"\bNEW\b", match.group(1)):
        words = statement.split()
        if not words:
            continue
        layer, taper, points = words[0], "", []
        body = RECT.sub(lambda found: f"RECT:{','.join(found.groups())}", statement.strip())
        for x, y, word in TOKEN.findall(body[len(layer):]):
            if word == "":
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            elif word in ("TAPER", "TAPERRULE"):
                taper = word
            elif word.startswith("RECT:"):
                dx1, dy1, dx2, dy2 = (int(value) for value in word[5:].split(","))
                x, y = points[-1]
                others[layer].add(("rect", x + dx1, y + dy1, x + dx2, y + dy2))
            elif word in vias:
                x, y = points[-1]
                for via_layer in vias[word]:
                    others[via_layer].add(("via", word, x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2 and x1 != x2:
                lines[(layer, taper, "h", y1)].append((min(x1, x2), max(x1, x2)))
            elif x1 == x2 and y1 != y2:
                lines[(layer, taper, "v", x1)].append((min(y1, y2), max(y1, y2)))
    shapes = defaultdict(set)
    for (layer, taper, axis, track), intervals in lines.items():
        for low, high in merged(intervals):
            shapes[layer].add(("wire", taper, axis, track, low, high))
    for layer, items in others.items():
        shapes[layer] |= items
    return {layer: frozenset(items) for layer, items in shapes.items()}


def wire_length(items, units):
    return sum(item[5] - item[4] for item in items if item[0] == "wire") / units


def layer_key(layer):
    number = re.search(r"\d+", layer)
    return (int(number.group()) if number else 99, layer[0] != "M", layer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF that the ECO wrote")
    parser.add_argument("--nets", required=True, help="the ECO's own nets, one a line")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF, for the layers of its vias")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    try:
        listed = {line.strip() for line in open(arguments.nets) if line.strip()}
        units = def_units(arguments.final)
        vias = via_layers(arguments.lef, arguments.start)
        vias.update(via_layers([], arguments.final))
        start = dict(net_statements(arguments.start))
        final = dict(net_statements(arguments.final))
    except (OSError, ValueError) as error:
        print(f"FAIL eco_wiring {level}: cannot run, {error}")
        return 1

    rerouted = {}
    layers = defaultdict(lambda: {"nets": 0, "added": 0.0, "removed": 0.0, "vias": 0})
    for name in sorted(set(start) | set(final)):
        before = net_shapes(start.get(name, ""), vias)
        after = net_shapes(final.get(name, ""), vias)
        changed = sorted((layer for layer in set(before) | set(after)
                          if before.get(layer, frozenset()) != after.get(layer, frozenset())), key=layer_key)
        if not changed:
            continue
        rerouted[name] = changed
        for layer in changed:
            old, new = before.get(layer, frozenset()), after.get(layer, frozenset())
            entry = layers[layer]
            entry["nets"] += 1
            entry["added"] += wire_length(new - old, units)
            entry["removed"] += wire_length(old - new, units)
            entry["vias"] += sum(1 for item in new ^ old if item[0] == "via")

    faults = [f"net {name} was rerouted and is no net of the ECO" for name in sorted(rerouted) if name not in listed]
    unchanged = sorted(listed - set(rerouted))

    with open(arguments.report, "w") as report:
        report.write(f"wiring of {arguments.final} against {arguments.start}\n")
        report.write(f"nets {len(start)} before, {len(final)} after, {len(rerouted)} rerouted, "
                     f"{len(listed)} listed by the ECO\n\n")
        report.write(f"{'layer':8}{'nets':>6}{'wire added um':>16}{'wire removed um':>18}{'vias changed':>15}\n")
        for layer in sorted(layers, key=layer_key):
            entry = layers[layer]
            report.write(f"{layer:8}{entry['nets']:>6}{entry['added']:>16.2f}{entry['removed']:>18.2f}"
                         f"{entry['vias']:>15}\n")
        report.write(f"\nlayers changed: {' '.join(sorted(layers, key=layer_key)) or 'none'}\n\n")
        for name, changed in rerouted.items():
            report.write(f"{name:32} {' '.join(changed)}\n")
        for name in unchanged:
            report.write(f"{name:32} unchanged\n")

    with open(arguments.report) as report:
        for line in report:
            print(f"eco_wiring  {level:12} {line.rstrip()}")
    for fault in faults[:20]:
        print(f"FAIL eco_wiring {level}: {fault}")
    if len(faults) > 20:
        print(f"FAIL eco_wiring {level}: {len(faults) - 20} more faults")
    print(f"eco_wiring {level}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

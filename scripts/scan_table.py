#!/usr/bin/env python3
# ============================================================================
# scan_table.py : scan chain table of the integration notes
# ============================================================================

import argparse
import re
import sys
import textwrap
from collections import defaultdict

ROW = re.compile(r"\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([01])\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")
TOTALS = re.compile(r"scan flops (\d+), on chains (\d+), spare (\d+)$")
HEADER = ("chain", "flops", "falling", "inverters", "latency", "invert", "leaves", "runs", "domain", "head")


def read_trace(path):
    """Chains and totals of a trace report, which must parse line by line."""
    chains = []
    totals = None
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
    if not lines or tuple(lines[0].split()) != HEADER:
        raise ValueError(f"{path}: the first line is not the trace's header ({' '.join(HEADER)})")
    for line in lines[1:]:
        row = ROW.match(line)
        total = TOTALS.match(line)
        if row:
            port, flops, falling, inverters, latency, invert, leaves, runs, domain, head = row.groups()
            chains.append({"port": int(port), "flops": int(flops), "latency": int(latency),
                           "invert": invert == "1", "leaves": int(leaves), "runs": int(runs),
                           "domain": domain, "head": head})
        elif total:
            totals = tuple(int(value) for value in total.groups())
        elif line.startswith("error: "):
            raise ValueError(f"{path}: the trace holds an error, {line[7:]}")
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    if not chains:
        raise ValueError(f"{path}: no chain")
    if totals is None:
        raise ValueError(f"{path}: no line of totals")
    return chains, totals


def fold_partitions(chains):
    """Chains of the partition copies, whose heads lie under an instance,
    become one row each, named 8c+k. Every copy must hold the same chains
    in the same order."""
    copies = defaultdict(list)
    own = []
    for chain in chains:
        if "/" in chain["head"]:
            copies[chain["head"].split("/")[0]].append(chain)
        else:
            own.append(chain)
    if not copies:
        return [], own
    ordered = sorted(copies.values(), key=lambda group: group[0]["port"])
    count = len(ordered[0])
    folded = []
    for copy, group in enumerate(ordered):
        ports = [chain["port"] for chain in group]
        if ports != list(range(copy * count, (copy + 1) * count)):
            raise ValueError(f"partition copy {copy} holds chains {ports}, not {copy * count} to {(copy + 1) * count - 1}")
        for index, chain in enumerate(group):
            if copy == 0:
                folded.append(dict(chain, label=label_of(count, index)))
            elif key(chain) != key(folded[index]):
                raise ValueError(f"chain {chain['port']} differs from chain {folded[index]['port']} of the first copy")
    return folded, own


def label_of(count, index):
    return f"{count}c" if index == 0 else f"{count}c+{index}"


def key(chain):
    return (chain["domain"], chain["flops"], chain["latency"], chain["invert"], in_clock_order(chain))


def in_clock_order(chain):
    return chain["runs"] == chain["leaves"]


def merge(chains, label):
    """Neighbouring chains with the same row share one."""
    rows = []
    for chain in chains:
        if rows and key(rows[-1][1][-1]) == key(chain):
            rows[-1][1].append(chain)
        else:
            rows.append((key(chain), [chain]))
    result = []
    for (domain, flops, latency, invert, ordered), group in rows:
        names = [label(chain) for chain in group]
        if len(names) > 2:
            name = f"{names[0]} to {names[-1]}"
        else:
            name = ", ".join(names)
        result.append((name, domain, f"{flops:,}", f"{latency:,}", "yes" if invert else "no",
                       "yes" if ordered else "no"))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, help="scan chain report of the top's netlists")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        chains, (total, on_chains, spares) = read_trace(arguments.trace)
        folded, own = fold_partitions(chains)
    except (OSError, ValueError) as error:
        print(f"FAIL scan_table: cannot run, {error}")
        return 1

    rows = [("Chains", "Domain", "Flops", "Latency", "Inverted", "Clock order")]
    rows += merge(folded, lambda chain: chain["label"])
    rows += merge(own, lambda chain: str(chain["port"]))
    widths = [max(len(row[column]) for row in rows) + 2 for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    with open(arguments.output, "w") as output:
        output.write(f".. Generated by scripts/scan_table.py from {arguments.trace}\n\n")
        output.write(rule + "\n")
        for index, row in enumerate(rows):
            output.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
            if index == 0:
                output.write(rule + "\n")
        output.write(rule + "\n\n")
        output.write(textwrap.fill(f"The trace counts {total:,} scan flops, {on_chains:,} of them on a "
                                   f"chain, and {spares:,} spare scan flops on none.", width=74) + "\n")

    with open(arguments.output) as output:
        for line in output:
            print(f"scan_table  {line.rstrip()}")

    # Every chain is restitched after the tree, so its rising-edge flops
    # visit each clock leaf once.
    failures = [chain for chain in chains if not in_clock_order(chain)]
    for chain in failures:
        print(f"FAIL scan_table: chain {chain['port']} is not in clock order, "
              f"{chain['runs']} runs over {chain['leaves']} clock leaves")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

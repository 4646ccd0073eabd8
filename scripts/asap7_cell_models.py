#!/usr/bin/env python3
# ============================================================================
# asap7_cell_models.py : kit cell models for every threshold flavour
# ============================================================================

import argparse
import pathlib
import re

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the RVT models")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Every model file repeats the same primitives, so each is kept once.
    # The other flavours differ from RVT in timing alone.
    primitives = {}
    modules = {}
    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    for source in sources:
        text = source.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, match.group(0))

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for name, body in modules.items():
        stem = name[: -len("R")]
        for flavour in FLAVOURS:
            lines.append(body.replace(name, stem + flavour))
    pathlib.Path(args.output).write_text("\n\n".join(lines) + "\n")
    print(f"{args.output}: {len(modules)} cells x {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives")


if __name__ == "__main__":
    main()

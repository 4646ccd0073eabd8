#!/usr/bin/env python3
# ============================================================================
# handoff_parasitics.py : sign-off parasitics of a level for the package
# ============================================================================

import argparse
import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="output folder of the level's sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final stage")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="file prefix, to which _CORNER.spef is added")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        with open(os.path.join(arguments.run, "report.json")) as handle:
            report = json.load(handle)

        # Parasitics of another layout, or of a run that timed nothing,
        # are not those that sign-off judged.
        # An ECO's run also names the DEF that its frozen check starts from,
        # so the layout is the input of the DEF's own path.
        layouts = {os.path.normpath(name): digest for name, digest in report.get("inputs", {}).items()
                   if name.endswith(".def")}
        if len(layouts) > 1:
            own = os.path.normpath(arguments.def_path)
            if own not in layouts:
                raise ValueError(f"{arguments.run} names {len(layouts)} DEF files among its inputs, none of them {own}")
            layouts = {own: layouts[own]}
        if len(layouts) != 1:
            raise ValueError(f"{arguments.run} names no DEF file among its inputs")
        if list(layouts.values())[0] != sha256(arguments.def_path):
            raise ValueError(f"{arguments.run} was made from another layout than {arguments.def_path}")
        slack = report.get("checks", {}).get("slack", {}).get("status")
        if slack not in ("pass", "fail"):
            raise ValueError(f"{arguments.run} did not time the layout (slack check {slack or 'absent'})")

        sources = [os.path.join(arguments.run, "parasitics", f"{corner}.spef") for corner in arguments.corners]
        for source in sources:
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                raise ValueError(f"{source} is missing or empty")
        for corner, source in zip(arguments.corners, sources):
            target = f"{arguments.out}_{corner}.spef"
            shutil.copyfile(source, target)
            print(f"handoff_parasitics  {level:12} {corner:3} {target} from {source}, slack check {slack}")
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL handoff_parasitics {level}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

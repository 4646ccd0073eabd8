#!/usr/bin/env python3
# ============================================================================
# stage_slack.py : setup slack at SS after each layout stage
# ============================================================================
"""Print the worst setup slack of one scene after each stage of a level,
from the setup_by_scene.rpt that each stage writes, and the same figures
as columns of the run table."""

import argparse
import os
import re
import sys

LINE = re.compile(r"^setup (\S+) (-?[0-9.]+|none)$")


def fail(message):
    print(f"FAIL stage_slack: {message}")
    sys.exit(1)


def read_scenes(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    scenes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                fail(f"{path} line {number} is not understood: {line}")
            scenes[match.group(1)] = None if match.group(2) == "none" else float(match.group(2))
    if not scenes:
        fail(f"{path} holds no scene")
    return scenes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--stages", nargs="+", default=["place", "cts", "grt", "route", "eco", "final"])
    parser.add_argument("--scene", default="SS")
    arguments = parser.parse_args()

    figures = []
    for stage in arguments.stages:
        scenes = read_scenes(os.path.join(arguments.build, stage, "setup_by_scene.rpt"))
        scene = arguments.scene
        # A stage timed at one corner (placement, at SS) has one scene,
        # named default.
        if scene not in scenes and list(scenes) == ["default"]:
            scene = "default"
        if scene not in scenes:
            fail(f"stage {stage} has no scene {arguments.scene}")
        slack = scenes[scene]
        if slack is None:
            fail(f"stage {stage} times no path in scene {arguments.scene}")
        figures.append(slack)
        print(f"stage_slack {stage:6} {scene:7}  {slack:7.1f} ps")
    print("stage_slack columns " + ",".join(f"{slack:.1f}" for slack in figures))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# bench_grade.py : testbench runs at a speed grade's clock period
# ============================================================================
"""Build the top-level testbench on the RTL that design.json lists and run
each of its runs with every clock at the given period. Sign-off runs the
bench at design.json's periods only, so this shows that the design and
the bench also work together at the faster grade. A run passes when it
prints BENCH PASS and no BENCH FAIL line."""

import argparse
import glob
import json
import os
import subprocess
import sys


def fail(message):
    print(f"FAIL bench_grade: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", required=True, help="clock period in ns, as the bench's +period_ns")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs to make (default: every run of design.json)")
    parser.add_argument("--build", required=True, help="folder for the compiled bench and the logs")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--cells", default="scripts/models/asap7_rtl_cells.sv",
                        help="models of the kit cells that the RTL instantiates")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = [arguments.cells]
    for pattern in design["files"] + bench["files"]:
        matched = sorted(glob.glob(pattern))
        if not matched:
            fail(f"{pattern} matches no file")
        files += matched

    folders = sorted({os.path.dirname(name) for name in files} | set(design.get("inc", [])) | set(bench.get("inc", [])))
    includes = [f"-I{folder}" for folder in folders + ["."]]

    os.makedirs(arguments.build, exist_ok=True)
    binary = os.path.join(arguments.build, "obj", "bench")
    command = ["verilator", "--binary", "--timing", "-j", arguments.threads,
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--top-module", bench["top"], "--Mdir", os.path.join(arguments.build, "obj"),
               "-o", "bench"] + includes + files
    with open(os.path.join(arguments.build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench did not build, see {arguments.build}/build.log")

    runs = arguments.runs if arguments.runs else bench["plusargs"]
    failed = 0
    for index, plusargs in enumerate(runs):
        log_path = os.path.join(arguments.build, f"run_{index}.log")
        command = [binary, "+verilator+seed+1", f"+period_ns={arguments.period}"] + plusargs.split()
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=int(bench.get("seconds", 40)) * 10).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        with open(log_path) as log:
            lines = log.read().splitlines()
        faults = [line for line in lines if line.startswith("BENCH FAIL")]
        passed = status == 0 and "BENCH PASS" in lines and not faults
        verdict = "pass" if passed else "FAIL"
        print(f"bench_grade {plusargs:28} period {arguments.period} ns  {verdict}")
        if not passed:
            failed += 1
            reason = faults[0] if faults else f"exit {status}, no BENCH PASS"
            print(f"FAIL bench_grade {plusargs}: {reason} ({len(faults)} failures, see {log_path})")
    if failed:
        sys.exit(1)
    print(f"bench_grade: {len(runs)} runs passed at {arguments.period} ns")


if __name__ == "__main__":
    main()

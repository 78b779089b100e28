#!/usr/bin/env python3
"""Load latency and reflector loop length in the testbench's workload run, measured by a probe around the bench."""

import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

RUN = ["+test=workload"]
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600

# figure printed by the probe, its limit in cycles, and what it counts
FIGURES = [
    ("load_latency_cycles", 7, "channel-store read to that beat's write in the farthest lane's register file"),
    ("reflector_loop_cycles", 24, "last update of one column to the first use of the next reflector"),
]


class Unreadable(Exception):
    pass


def workload_log(design_file, probe, work, threads):
    """Build the bench with the probe as its top, run the workload and return the log."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(design_file).read_text())
    sources = sorted(glob.glob("models/*.v")) + design["files"] + design["bench"]["files"] + [probe]
    period = design["clocks"][0]["period_ns"]
    top = Path(probe).stem

    # the bench's own Verilator options, with the probe on top
    build_log = work / "build.log"
    with open(build_log, "w") as output:
        result = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                                 "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", top, "-j", str(threads),
                                 "-Mdir", str(work / "verilator")] + sources,
                                stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    if result.returncode != 0:
        raise Unreadable(f"the probe build failed (see {build_log})")

    log = work / "workload.log"
    with open(log, "w") as output:
        command = [str(work / "verilator" / f"V{top}")] + RUN + [f"+period_ns={period}", "+verilator+quiet"]
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
    if result.returncode != 0:
        raise Unreadable(f"the workload run failed (see {log})")
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="log of a workload run, instead of running it")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--probe", default="scripts/latency_probe.sv")
    parser.add_argument("--work", default="build/checks/latency")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    misses = []
    try:
        log = Path(args.log) if args.log else workload_log(args.design, args.probe, args.work, args.threads)
        lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]

        # The probe prints its figures after the bench's verdict, as the run ends.
        for line in lines:
            if line.startswith("PROBE"):
                print(line)
        verdict = [line for line in lines if not line.startswith(("FIGURE ", "probe ", "PROBE "))]
        if not verdict or verdict[-1] != "BENCH PASS":
            raise Unreadable(f"{log} does not end in BENCH PASS")
        errors = [line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
        if errors:
            raise Unreadable(f"{log} reports an error: {errors[0]}")
        figures = {}
        for line in lines:
            match = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
        absent = [name for name, _, _ in FIGURES if name not in figures]
        if absent:
            raise Unreadable(f"{log} prints no figure {', '.join(absent)}; "
                             f"it prints only {', '.join(sorted(figures)) or 'no figures'}")
        for name, limit, meaning in FIGURES:
            line = f"{name}: {figures[name]} cycles, {meaning} (limit {limit})"
            if figures[name] > limit:
                misses.append(line)
            else:
                print(f"ok   {line}")
    except (Unreadable, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL latency figures: cannot measure: {error}")
        return 2

    for miss in misses:
        print(f"MISS latency figures: {miss}")
    print(f"{'FAIL' if misses else 'PASS'} latency figures: {len(FIGURES)} figures, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

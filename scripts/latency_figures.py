#!/usr/bin/env python3
"""Load latency and reflector loop length printed by the top-level testbench's workload run."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

RUN = "+test=workload"
RUN_TIMEOUT = 1800

# figure printed by the run, its limit in cycles, and what it counts
FIGURES = [
    ("load_latency_cycles", 7, "channel-store read to that beat's write in the farthest lane's register file"),
    ("reflector_loop_cycles", 24, "last update of one column to the first use of the next reflector"),
]


class Unreadable(Exception):
    pass


def workload_log(work, threads):
    """Run the workload in a bench build of its own and return the log."""
    logs = Path(work) / "logs"
    environment = dict(os.environ, BENCH_BUILD=str(Path(work) / "verilator"), BENCH_LOGS=str(logs),
                       BENCH_THREADS=str(threads))
    result = subprocess.run(["tb/run.sh", RUN], env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=RUN_TIMEOUT)
    print(result.stdout.strip())
    log = logs / (RUN.lstrip("+").replace(" +", ",") + ".log")
    if not log.exists():
        raise Unreadable(f"the workload run left no log at {log}")
    if result.returncode != 0:
        raise Unreadable(f"the workload run failed (see {log})")
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="log of a workload run, instead of running it")
    parser.add_argument("--work", default="build/checks/workload")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    misses = []
    try:
        log = Path(args.log) if args.log else workload_log(args.work, args.threads)
        lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS":
            raise Unreadable(f"{log} does not end in BENCH PASS")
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
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL latency figures: cannot measure: {error}")
        return 2

    for miss in misses:
        print(f"MISS latency figures: {miss}")
    print(f"{'FAIL' if misses else 'PASS'} latency figures: {len(FIGURES)} figures, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hand mutants of the repeated-code lines of the ECO revision, each of which the repeated-user runs must catch."""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

REPEATED = "assign beat_repeated = !source[2] && !beat[2] && group_dups[beat[1:0]];"
GROUP = "assign group_dups = lane_dups[4 * source[1:0] +: 4];"
POSITION = "group_dups[beat[1:0]];"

# name, file, text, replacement
MUTANTS = [
    ("flag_stuck_0", "rate_frame.sv", REPEATED, "assign beat_repeated = 1'b0;"),
    ("no_source_guard", "rate_frame.sv", REPEATED, "assign beat_repeated = !beat[2] && group_dups[beat[1:0]];"),
    ("no_beat_guard", "rate_frame.sv", REPEATED, "assign beat_repeated = !source[2] && group_dups[beat[1:0]];"),
    ("lane_0_flags", "rate_frame.sv", GROUP, "assign group_dups = lane_dups[3:0];"),
    ("position_bit_0", "rate_frame.sv", POSITION, "group_dups[beat[1:0] ^ 2'd1];"),
    ("position_bit_1", "rate_frame.sv", POSITION, "group_dups[beat[1:0] ^ 2'd2];"),
    ("code_fffffc", "rate_frame.sv", "REPEATED_CODE = 24'hFFFFFD;", "REPEATED_CODE = 24'hFFFFFC;"),
    ("next_slot_flags", "rate_unit.sv", "assign dups_all[4*l +: 4] = lane_head_dup;",
     "assign dups_all[4*l +: 4] = lane_next_dup;"),
    ("lane_bit_0", "rate_frame.sv", GROUP, "assign group_dups = lane_dups[4 * (source[1:0] ^ 2'd1) +: 4];"),
    ("any_copy", "rate_frame.sv", POSITION, "(|group_dups);"),
]

RUNS = ["+test=repeated", "+test=special"]
FAILURE_MARKS = ("MISMATCH", "BENCH FAIL", "%Error", "Assertion failed")
RUN_TIMEOUT = 300


class Broken(Exception):
    pass


def say(line):
    print(line, flush=True)


def mutate(rtl, folder, mutant):
    name, file, text, replacement = mutant
    if text == replacement:
        raise Broken(f"{name}: the replacement equals the text it replaces")
    original = (rtl / file).read_text()
    count = original.count(text)
    if count != 1:
        raise Broken(f"{name}: '{text}' occurs {count} times in {rtl / file}, not once")
    line = original[:original.index(text)].count("\n") + 1
    if folder is not None:
        shutil.copytree(rtl, folder)
        (folder / file).write_text(original.replace(text, replacement))
    return f"{file}:{line}"


def build(design, folder, threads):
    sources = [folder / "rtl" / Path(name).name for name in design["files"]]
    missing = [path.name for path in sources if not path.is_file()]
    if missing:
        raise Broken(f"the RTL copy lacks {' '.join(missing)} of the design")
    bench = design["bench"]
    models = sorted(glob.glob(str(ROOT / "models" / "*.v")))

    # The bench's own options, as its run.sh gives them, but the C++ is compiled at -O0. A build then takes
    # about 30 s instead of 140 s, and the two runs take only about 10 s longer.
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--top-module", bench["top"], "-j", str(threads), "-Mdir", str(folder / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               *models, *map(str, sources), *bench["files"]]
    log = folder / "build.log"
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    binary = folder / "obj" / f"V{bench['top']}"
    if status != 0 or not binary.is_file():
        tail = log.read_text().splitlines()[-5:]
        raise Broken(f"build failed in {log}: " + " | ".join(line.strip() for line in tail))
    return binary


def run(binary, folder, plusargs, period):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = folder / f"{name}.log"
    with open(log, "w") as output:
        try:
            subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}", "+verilator+quiet"],
                           cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Broken(f"{name} did not finish within {RUN_TIMEOUT} s ({log})")
    lines = log.read_text(errors="replace").splitlines()
    if not lines:
        raise Broken(f"{name} wrote nothing to {log}")

    # Verilator's own closing lines start with "- ".
    last = [line for line in lines if not line.startswith("- ")][-1:]
    marks = [line for line in lines if any(mark in line for mark in FAILURE_MARKS)]
    if last == ["BENCH PASS"] and not marks:
        return None
    return marks[0] if marks else f"ends in '{last[0] if last else ''}'"


def check(design, rtl, work, mutant, period, threads):
    """(runs that failed, first failure line) of one mutant, or of the unmutated copy if mutant is None."""
    name = mutant[0] if mutant else "unmutated"
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    if mutant:
        mutate(rtl, folder / "rtl", mutant)
    else:
        shutil.copytree(rtl, folder / "rtl")
    binary = build(design, folder, threads)

    failed = []
    first = None
    for plusargs in RUNS:
        failure = run(binary, folder, plusargs, period)
        if failure:
            failed.append(plusargs.lstrip("+"))
            first = first or failure
    shutil.rmtree(folder / "obj")
    return failed, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/bd_eval_eco/src/rtl", help="patched RTL copy")
    parser.add_argument("--design", default="designs/bd_eval_eco.json")
    parser.add_argument("--work", default="build/eco_hand_mutants")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--add", nargs=4, action="append", default=[], metavar=("NAME", "FILE", "TEXT", "REPLACEMENT"),
                        help="a further mutant: TEXT in FILE of the RTL copy becomes REPLACEMENT")
    parser.add_argument("--only", action="append", default=[], metavar="NAME", help="run only these mutants")
    args = parser.parse_args()

    rtl = Path(os.path.abspath(args.rtl))
    work = Path(os.path.abspath(args.work))
    mutants = MUTANTS + [tuple(entry) for entry in args.add]
    names = [mutant[0] for mutant in mutants]
    repeated = sorted({name for name in names if names.count(name) > 1 or name == "unmutated"})
    unknown = [name for name in args.only if name not in names]
    if repeated or unknown:
        say(f"ERROR eco hand mutants: mutant names taken twice: {' '.join(repeated) or 'none'}, "
            f"not in the list: {' '.join(unknown) or 'none'}")
        return 2
    if args.only:
        mutants = [mutant for mutant in mutants if mutant[0] in args.only]

    # Every replacement is checked before anything is built.
    try:
        design = json.loads(Path(args.design).read_text())
        period = design["clocks"][0]["period_ns"]
        places = {mutant[0]: mutate(rtl, None, mutant) for mutant in mutants}
    except (OSError, KeyError, ValueError, Broken) as error:
        say(f"ERROR eco hand mutants: {error}")
        return 2

    start = time.monotonic()
    work.mkdir(parents=True, exist_ok=True)
    try:
        failed, first = check(design, rtl, work, None, period, args.threads)
    except (OSError, Broken) as error:
        say(f"ERROR unmutated copy: {error}")
        return 2
    if failed:
        say(f"ERROR unmutated copy fails {', '.join(failed)}: {first}")
        return 2
    say(f"PASS     unmutated copy: {', '.join(plusargs.lstrip('+') for plusargs in RUNS)}")

    caught = survived = broken = 0
    for mutant in mutants:
        label = f"{mutant[0]:<16} {places[mutant[0]]:<17}"
        try:
            failed, first = check(design, rtl, work, mutant, period, args.threads)
        except (OSError, Broken) as error:
            say(f"ERROR    {label} {error}")
            broken += 1
            continue
        if failed:
            say(f"CAUGHT   {label} {' '.join(failed):<18} {first}")
            caught += 1
        else:
            say(f"SURVIVED {label} passes {', '.join(plusargs.lstrip('+') for plusargs in RUNS)}")
            survived += 1

    minutes = (time.monotonic() - start) / 60
    say(f"eco hand mutants: {len(mutants)} mutants, {caught} caught, {survived} survived, {broken} not built or run "
        f"({minutes:.1f} min, logs in {work})")
    if broken:
        return 2
    return 1 if survived else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs the runs listed in design.json.
# Usage: tb/run.sh [run ...]   (a run is named by its plusargs, such as "+test=resets +seed=2")
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/verilator}
logs=${BENCH_LOGS:-build/bench/logs}
threads=${BENCH_THREADS:-3}
mkdir -p "$build" "$logs"

# sources and runs from the design description
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)
')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The project's own simulations take the SRAM and clock-gate models from models/.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module bd_eval_tb -j "$threads" -Mdir "$build" models/*.v "${sources[@]}" > "$logs/build.log" 2>&1 || {
  tail -20 "$logs/build.log"
  echo "bench build failed"
  exit 1
}

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$logs/$name.log"
  start=$(date +%s.%N)
  timeout 120 "$build/Vbd_eval_tb" $plusargs +period_ns="$period" +verilator+quiet > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    printf 'PASS %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf 'FAIL %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'MISMATCH\|%Error' "$log" || echo "$last")"
    failed=1
  fi
done
exit $failed

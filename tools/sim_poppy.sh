#!/usr/bin/env bash
# Top-level testbench in Poppy: one four-state run, then the same run with bd_eval started from a random
# two-state value in every register. Both must end in BENCH PASS with no control output unknown.
# Usage: tools/sim_poppy.sh [plusargs ...]   (default: +test=resets +seed=1)
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench/poppy
mkdir -p "$build"
python3 - > "$build/files.f" <<'EOF'
import glob
import json

design = json.load(open("design.json"))
for name in sorted(glob.glob("models/*.v")) + design["files"] + design["bench"]["files"]:
    print(name)
EOF

if [ $# -gt 0 ]; then
  plusargs=("$@")
else
  plusargs=(+test=resets +seed=1)
fi

failed=0
for start in four_state random_start; do
  options=()
  if [ "$start" = random_start ]; then
    options=(--two-state=random:5 --two-state-module bd_eval)
  fi
  log="$build/$start.log"
  poppy sim -f "$build/files.f" --top bd_eval_tb --seed 1 --timescale 1ns/1ps --threads 3 \
    "${options[@]}" "${plusargs[@]}" +period_ns=1.0 > "$log" 2>&1 || true
  if [ "$(tail -1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' "$log"; then
    echo "PASS poppy $start ${plusargs[*]}"
  else
    echo "FAIL poppy $start ${plusargs[*]}: $(grep -m1 'MISMATCH\|ERROR' "$log" || tail -1 "$log")"
    failed=1
  fi
done
exit $failed

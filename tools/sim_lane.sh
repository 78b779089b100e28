#!/usr/bin/env bash
# Lane testbench in Poppy: every run of the lane's sign-off bench, four-state and with qr_lane started from a
# random two-state value in every register. Each must end in BENCH PASS.
# Usage: tools/sim_lane.sh [WORK_DIR [plusargs ...]]   (default: every run in designs/qr_lane.json)
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/lane_bench/four_state}
shift || true
mkdir -p "$work"
python3 - > "$work/files.f" <<'PYTHON'
import json

design = json.load(open("designs/qr_lane.json"))
for name in ["models/ICGx1_ASAP7_75t_R.v", "models/fakeregfile_128x64.v"] + design["files"] + design["bench"]["files"]:
    print(name)
PYTHON
top=$(python3 -c 'import json; print(json.load(open("designs/qr_lane.json"))["bench"]["top"])')

if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/qr_lane.json"))["bench"]["plusargs"]))')
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL poppy: no runs"
  exit 1
fi

failed=0
for run in "${runs[@]}"; do
  for start in four_state random_start; do
    options=()
    if [ "$start" = random_start ]; then
      options=(--two-state=random:5 --two-state-module qr_lane)
    fi
    log="$work/$start.$(echo "$run" | tr -d '+' | tr ' ' ',').log"
    # shellcheck disable=SC2086
    poppy sim -f "$work/files.f" --top "$top" --seed 1 --timescale 1ns/1ps --threads 3 \
      "${options[@]}" $run +period_ns=1.0 > "$log" 2>&1 || true
    if [ "$(tail -1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' "$log"; then
      echo "PASS poppy $start $run"
    else
      echo "FAIL poppy $start $run: $(grep -m1 'ERROR\|BENCH FAIL' "$log" || tail -1 "$log")"
      failed=1
    fi
  done
done
exit $failed

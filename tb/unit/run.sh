#!/usr/bin/env bash
# Lane unit testbench in the four-state simulator and in Verilator; exits non-zero on any mismatch.
# FOUR_STATE_SIM is the simulator's command as tools/ gives it; SEED and VECTORS may be set.
set -euo pipefail
cd "$(dirname "$0")/../.."

: "${FOUR_STATE_SIM:?FOUR_STATE_SIM must name the four-state simulator command (see tools/)}"
seed=${SEED:-1}
vectors=${VECTORS:-tests/cases/lane_groups.hex}
build=build/lane/unit
mkdir -p "$build"

# the committed vectors must match the model
python3 tests/cases/make_lane_cases.py --output "$build/lane_groups.hex"
if ! cmp -s "$build/lane_groups.hex" tests/cases/lane_groups.hex; then
  echo "tests/cases/lane_groups.hex is out of date: run python3 tests/cases/make_lane_cases.py" >&2
  exit 1
fi

# four-state
$FOUR_STATE_SIM -f tb/unit/qr_lane.f --top qr_lane_tb --seed "$seed" "+vectors=$vectors" 2>&1 | tee "$build/four_state.log"
grep -q "^PASS" "$build/four_state.log"

# two-state
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module qr_lane_tb \
  -Mdir "$build/verilator" -f tb/unit/qr_lane.f -o qr_lane_tb > "$build/verilator_build.log"
"$build/verilator/qr_lane_tb" "+verilator+seed+$seed" "+vectors=$vectors" 2>&1 | tee "$build/verilator.log"
grep -q "^PASS" "$build/verilator.log"

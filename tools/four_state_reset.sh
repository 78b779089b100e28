#!/usr/bin/env bash
# Four-state reset check of bd_eval in Poppy, on the RTL in rtl/ or in a copy of it.
# Usage: tools/four_state_reset.sh [RTL_DIR [WORK_DIR]]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${2:-build/checks/reset}
mkdir -p "$work"
python3 - "$rtl" > "$work/files.f" <<'PYTHON'
import glob
import json
import sys

rtl = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))
for name in sorted(glob.glob("models/*.v")):
    print(name)
for name in design["files"]:
    print(rtl + name[len("rtl"):] if name.startswith("rtl/") else name)
print("scripts/reset_check_tb.sv")
PYTHON

log="$work/poppy.log"
status=0
timeout 600 poppy sim -f "$work/files.f" --top reset_check_tb --seed 1 --timescale 1ns/1ps --threads 3 \
  > "$log" 2>&1 || status=$?
grep '^UNKNOWN' "$log" | head -20 || true
if [ $status -eq 0 ] && grep -q '^RESET CHECK PASS' "$log" && ! grep -q 'Error\|ERROR' "$log"; then
  echo "PASS four-state reset: $(grep -m1 '^RESET CHECK PASS' "$log" | sed 's/^RESET CHECK PASS: //')"
  exit 0
fi
echo "FAIL four-state reset (exit $status): $(grep -m1 'Error\|ERROR\|error' "$log" || tail -1 "$log")"
exit 1

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Chip testbench for events that meet in one cycle
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT_ROOT:-build}/chip_events
mkdir -p "$out"

source tests/bench_lib.sh
verilate_bench chip_events_tb "$out" 2 --pads tests/unit/chip/chip_events_tb.sv

# the same runs as the sign-off configuration's extra bench
failed=0
for run in "+test=capture_race +seed=1" "+test=capture_race +seed=2" "+test=lane_settle +seed=3"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
  "$out/obj/Vchip_events_tb" $run > "$log" 2>&1 || true
  if bench_passed "$log"; then
    echo "PASS $run"
  else
    echo "FAIL $run (see $log)"
    grep -E "ERROR|FAIL" "$log" | head -5
    failed=1
  fi
done
exit $failed

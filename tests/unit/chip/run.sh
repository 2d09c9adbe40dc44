#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Chip testbench for events that meet in one cycle
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT_ROOT:-build}/chip_events
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module chip_events_tb -Mdir "$out/obj" -DFUNCTIONAL \
  $rtl tests/models/sg13g2_slgcp_1.sv \
  tests/unit/chip/sg13g2_pads.sv \
  tests/models/sg13g2_cells.sv \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$lib"/sg13g2_sram/verilog/RM_IHPSG13_{2P_256x32,2P_512x32,1P_512x16,1P_512x64}_c2_bm_bist.v \
  tests/unit/chip/chip_events_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# the same runs as the sign-off configuration's extra bench
failed=0
for run in "+test=capture_race +seed=1" "+test=capture_race +seed=2" "+test=lane_settle +seed=3"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
  "$out/obj/Vchip_events_tb" $run > "$log" 2>&1 || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $run"
  else
    echo "FAIL $run (see $log)"
    grep -E "ERROR|FAIL" "$log" | head -5
    failed=1
  fi
done
exit $failed

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Chip testbench run after a symbol-path reset in 64QAM
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

# The run reads the first settled frame pair against later pairs at the same
# place in the case.
out=${OUT_ROOT:-build}/reacquire
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module marchena_pna_tb -Mdir "$out/obj" -DFUNCTIONAL \
  $rtl tests/models/sg13g2_slgcp_1.sv \
  tests/unit/chip/sg13g2_pads.sv \
  tests/models/sg13g2_cells.sv \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$lib"/sg13g2_sram/verilog/RM_IHPSG13_{2P_256x32,2P_512x32,1P_512x16,1P_512x64}_c2_bm_bist.v \
  tb/marchena_pna_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

log=$out/reacquire.log
"$out/obj/Vmarchena_pna_tb" +test=reacquire +seed=7 +period_ns=8.695 > "$log" 2>&1 || true
grep -E "first settled|floor|ERROR" "$log" | head -5
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  echo "PASS +test=reacquire +seed=7"
else
  echo "FAIL +test=reacquire +seed=7 (see $log)"
  exit 1
fi

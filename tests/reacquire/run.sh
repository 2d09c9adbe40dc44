#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Chip testbench run after a symbol-path reset in 64QAM
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

# The run reads the first settled frame pair against later pairs at the same
# place in the case.
out=${OUT_ROOT:-build}/reacquire
mkdir -p "$out"

source tests/bench_lib.sh
verilate_bench marchena_pna_tb "$out" 4 --pads tb/marchena_pna_tb.sv

log=$out/reacquire.log
"$out/obj/Vmarchena_pna_tb" +test=reacquire +seed=7 +period_ns=8.695 > "$log" 2>&1 || true
grep -E "first settled|floor|ERROR" "$log" | head -5
if bench_passed "$log"; then
  echo "PASS +test=reacquire +seed=7"
else
  echo "FAIL +test=reacquire +seed=7 (see $log)"
  exit 1
fi

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Chip testbench runs of the carrier lock detector
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT_ROOT:-build}/false_lock
mkdir -p "$out"

source tests/bench_lib.sh
verilate_bench marchena_pna_tb "$out" 3 --pads tb/marchena_pna_tb.sv

# false_lock and lock_resets use run 3 of the lock design set, no_lock a
# 64QAM stream at 12 dB SNR that no attempt can lock, lock_bound a stream
# whose every seventh window of 1,024 symbols is at 12 dB, and lock_level
# two streams with windows just below and just above the 64QAM level.
failed=0
for run in "+test=false_lock +seed=21" "+test=no_lock +seed=23" "+test=lock_resets +case=false_lock +seed=22" \
           "+test=lock_bound +seed=24" "+test=lock_level +seed=25"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log
  "$out/obj/Vmarchena_pna_tb" $run +period_ns=8.695 > "$log" 2>&1 || true
  grep -E "first settled|bins .* to 511|differ|flagged|verdict|ERROR" "$log" | head -12 || true
  if bench_passed "$log"; then
    echo "PASS $run"
  else
    echo "FAIL $run (see $log)"
    failed=1
  fi
done
exit $failed

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# own_checks.sh   Project sign-off checks beyond the signoff command
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/results/ihp-sg13g2/marchena_pna/base/6_final.odb}
signoff_out=${2:-build/signoff/marchena_pna}
out=build/scripts
mkdir -p "$out"

# Each check runs single-threaded, at most three at a time.
openroad_check() {
  local name=$1 script=$2 corner=${3:-}
  DESIGN_DB=$database CORNER=$corner PARASITICS=$signoff_out/parasitics \
    openroad -no_init -no_splash -threads 1 -exit "$script" > "$out/$name.log" 2>&1
}

# ===========================================================================
# Timing of the clock trees and lanes, one corner per session
# ===========================================================================

openroad_check clock_skew_insertion_slow scripts/clock_tree.tcl slow & slow_tree=$!
openroad_check clock_skew_insertion_fast scripts/clock_tree.tcl fast & fast_tree=$!
openroad_check lane_table_slow scripts/lane_table.tcl slow & slow_lanes=$!
wait $slow_tree;  status[0]=$?
wait $fast_tree;  status[1]=$?
wait $slow_lanes; status[2]=$?
openroad_check lane_table_fast scripts/lane_table.tcl fast & fast_lanes=$!

# ===========================================================================
# Layout
# ===========================================================================

openroad_check utilization scripts/utilization.tcl & layout=$!
python3 scripts/current_density.py "$database" "$signoff_out/ir" --out "$out/current_density" \
  > "$out/current_density.log" 2>&1
status[5]=$?
wait $fast_lanes; status[3]=$?
wait $layout;     status[4]=$?

# ===========================================================================
# Crossing bounds
# ===========================================================================

openroad_check pointer_slack_slow scripts/pointer_slack.tcl slow & slow_pointers=$!
openroad_check pointer_slack_fast scripts/pointer_slack.tcl fast & fast_pointers=$!
openroad_check cs_n_bound_slow scripts/cs_n_bound.tcl slow & slow_cs_n=$!
wait $slow_pointers; status[6]=$?
wait $fast_pointers; status[7]=$?
wait $slow_cs_n;     status[8]=$?
openroad_check cs_n_bound_fast scripts/cs_n_bound.tcl fast
status[9]=$?

# ===========================================================================
# Verdict
# ===========================================================================

names=(clock_skew_insertion_slow clock_skew_insertion_fast lane_table_slow lane_table_fast utilization current_density
       pointer_slack_slow pointer_slack_fast cs_n_bound_slow cs_n_bound_fast)
failures=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  verdict=$(tail -n 1 "$out/$name.log")
  if [[ ${status[$index]} -ne 0 || $verdict != PASS ]]; then
    printf '%-28s FAIL   %s\n' "$name" "$out/$name.log"
    failures=$((failures + 1))
  else
    printf '%-28s PASS\n' "$name"
  fi
done

if ((failures)); then
  echo "FAIL"
  exit 1
fi
echo "PASS"

#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Crossing bound checks on two-period trial bounds
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/marchena_pna/base/6_final.odb}
signoff_out=${2:-build/signoff/marchena_pna}
out=build/bound_trial
mkdir -p "$out"

# Each trial copies the constraints and adds one bound of two core periods. A
# later set_max_delay with the same points replaces the earlier one, so only
# that bound changes. The check must fail on exactly the paths it covers.
trial() {
  local name=$1 script=$2 bound=$3 expected=$4 count=$5
  cp constraints/func.sdc "$out/$name.sdc"
  printf '\n%s\n' "$bound" >> "$out/$name.sdc"
  SDC=$out/$name.sdc DESIGN_DB=$database CORNER=slow PARASITICS=$signoff_out/parasitics \
    openroad -no_init -no_splash -threads 1 -exit "$script" > "$out/$name.log" 2>&1
  local status=$?
  local caught other
  caught=$(grep -c "^FAIL  $expected" "$out/$name.log")
  other=$(grep '^FAIL' "$out/$name.log" | grep -vc "^FAIL  $expected\|^FAIL$")
  grep '^FAIL' "$out/$name.log" | sed "s/^/$name: /"
  if [[ $status -eq 1 && $caught -eq $count && $other -eq 0 && $(tail -n 1 "$out/$name.log") == FAIL ]]; then
    echo "PASS  $name: the check fails as expected ($out/$name.log)"
    return 0
  fi
  echo "FAIL  $name: status $status, $caught of $count expected failures, $other others ($out/$name.log)"
  return 1
}

failures=0

trial pointer scripts/pointer_slack.tcl \
  'set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_clocks rxclk_a] -to [get_clocks clk]' \
  'the bound of 17.390 ns to u_core.u_lane_fifo_a.g_pointer_sync.*u_write_sync' 4 || failures=$((failures + 1))

trial cs_n scripts/cs_n_bound.tcl \
  'set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_clocks clk] -through [get_ports cs_n] -to [get_clocks clk]' \
  'the bound of 17.390 ns is above one core period' 1 || failures=$((failures + 1))

if ((failures)); then
  echo "FAIL"
  exit 1
fi
echo "PASS"

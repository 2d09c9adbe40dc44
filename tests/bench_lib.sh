# ---------------------------------------------------------------------------
# bench_lib.sh   Build and judge the Verilator benches of the chip and core
# ---------------------------------------------------------------------------
# Sourced from the project's root by tests/reacquire/run.sh,
# tests/false_lock/run.sh, tests/integration/run.sh and tests/unit/chip/run.sh.

# verilate_bench TOP OUT JOBS [--pads] BENCH
# Builds OUT/obj/VTOP from the design's RTL (design.json), the clock gate and
# cell models, the pad models with --pads, the kit's SRAM models and BENCH, in
# that order. The log goes to OUT/build.log; its tail is shown on a failure.
verilate_bench() {
  local top=$1 out=$2 jobs=$3
  shift 3
  local pads=()
  if [[ $1 == --pads ]]; then
    pads=(tests/unit/chip/sg13g2_pads.sv)
    shift
  fi
  local bench=$1
  local lib=$PDK_ROOT/ihp-sg13g2/libs.ref
  local rtl
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  mkdir -p "$out"
  # shellcheck disable=SC2086  # the RTL list is split into files on purpose
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module "$top" -Mdir "$out/obj" -DFUNCTIONAL \
    $rtl tests/models/sg13g2_slgcp_1.sv \
    "${pads[@]}" \
    tests/models/sg13g2_cells.sv \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$lib"/sg13g2_sram/verilog/RM_IHPSG13_{2P_256x32,2P_512x32,1P_512x16,1P_512x64}_c2_bm_bist.v \
    "$bench" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; return 1; }
}

# bench_passed LOG
# True when the run's last verdict line is BENCH PASS and no BENCH FAIL line
# stands anywhere in LOG. A log without a verdict (a crash, a time-out) fails.
bench_passed() {
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$1"
}

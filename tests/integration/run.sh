#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Core stream comparison with the model
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

case_dir=${1:-tests/cases/workload}
samples=${2:-6000}
out=${OUT_ROOT:-build/integration}/$(basename "$case_dir")
mkdir -p "$out"

source tests/bench_lib.sh
verilate_bench core_streams_tb "$out" 2 tests/integration/core_streams_tb.sv
"$out/obj/Vcore_streams_tb" +case="$case_dir" +out="$out" +samples="$samples" > "$out/sim.log"
python3 tests/integration/compare_streams.py "$case_dir" "$out" "$samples"

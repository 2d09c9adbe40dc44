#!/bin/bash
# ---------------------------------------------------------------------------
# entry_timing.sh   Setup of the routed database before the ECO
# ---------------------------------------------------------------------------
#
#   scripts/entry_timing.sh build/flow/results/ihp-sg13g2/marchena_pna/base/5_3_pre_eco.odb OUT_DIR [THREADS]
#
# Extracts the database at the slow and the fast corner in a session of its
# own, and reads func's worst setup and hold slack and setup's total negative
# slack on each, in a session a corner. Exits 2 when a session fails or
# prints no figure.
set -uo pipefail
db=${1:-}
out=${2:-}
threads=${3:-4}
if [ -z "$db" ] || [ -z "$out" ] || [ ! -f "$db" ]; then
  echo "FAIL  cannot run: no database '$db' or no output folder"
  exit 2
fi
mkdir -p "$out"
DESIGN_DB=$db OUT_DIR=$out openroad -no_init -no_splash -threads "$threads" -exit scripts/entry_extract.tcl \
  > "$out/extract.log" 2>&1 || { echo "FAIL  cannot run: extraction failed ($out/extract.log)"; exit 2; }
for corner in slow fast; do
  DESIGN_DB=$db CORNER=$corner PARASITICS=$out openroad -no_init -no_splash -threads "$threads" -exit scripts/entry_timing.tcl \
    > "$out/timing_$corner.log" 2>&1 || { echo "FAIL  cannot run: timing failed ($out/timing_$corner.log)"; exit 2; }
  if ! grep -q "^entry: $corner setup wns " "$out/timing_$corner.log"; then
    echo "FAIL  cannot run: no slack in $out/timing_$corner.log"
    exit 2
  fi
  grep "^entry: " "$out/timing_$corner.log"
done

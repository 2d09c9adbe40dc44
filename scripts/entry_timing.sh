#!/bin/bash
# ---------------------------------------------------------------------------
# entry_timing.sh   Setup of the routed database before the ECO
# ---------------------------------------------------------------------------
#
#   scripts/entry_timing.sh build/flow/results/ihp-sg13g2/marchena_pna/base/5_3_pre_eco.odb OUT_DIR [THREADS]
#
# Extracts the database at the slow corner in a session of its own and reads
# func's worst setup slack and total negative slack on it. Exits 2 when a
# session fails or prints no figure.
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
DESIGN_DB=$db CORNER=slow PARASITICS=$out openroad -no_init -no_splash -threads "$threads" -exit scripts/entry_timing.tcl \
  > "$out/timing.log" 2>&1 || { echo "FAIL  cannot run: timing failed ($out/timing.log)"; exit 2; }
if ! grep -q "^entry: wns " "$out/timing.log"; then
  echo "FAIL  cannot run: no slack in $out/timing.log"
  exit 2
fi
grep "^entry: " "$out/timing.log"

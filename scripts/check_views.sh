#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_views.sh   Every hand-off view present and not empty
# ---------------------------------------------------------------------------
set -uo pipefail

views=${1:?usage: scripts/check_views.sh VIEWS_DIR}

# view and a pattern that a file of its kind holds
checks=(
  "marchena_pna.gds        GDS"
  "marchena_pna.lef        ^MACRO marchena_pna\$"
  "marchena_pna_slow.lib   ^library \\(\"?marchena_pna_slow\"?\\)"
  "marchena_pna_fast.lib   ^library \\(\"?marchena_pna_fast\"?\\)"
  "marchena_pna.v          ^module marchena_pna[ (]"
  "marchena_pna_slow.spef  ^\\*SPEF"
  "marchena_pna_fast.spef  ^\\*SPEF"
  "func.sdc                ^create_clock -name clk "
  "shift.sdc               ^create_clock -name clk "
)

failures=0
for check in "${checks[@]}"; do
  read -r name pattern <<< "$check"
  file=$views/$name
  if [[ ! -f $file ]]; then
    printf 'FAIL  %-24s missing\n' "$name"
    failures=$((failures + 1))
    continue
  fi
  size=$(stat -c %s "$file")
  if ((size == 0)); then
    printf 'FAIL  %-24s empty\n' "$name"
    failures=$((failures + 1))
    continue
  fi

  # A GDS stream opens with its HEADER record, 00 06 00 02.
  if [[ $pattern == GDS ]]; then
    [[ $(head -c 4 "$file" | od -An -tx1 | tr -d ' \n') == 00060002 ]]
  else
    grep -qE "$pattern" "$file"
  fi
  if (($? != 0)); then
    printf 'FAIL  %-24s %d bytes, but not the expected kind of file\n' "$name" "$size"
    failures=$((failures + 1))
    continue
  fi
  printf 'ok    %-24s %d bytes\n' "$name" "$size"
done

if ((failures)); then
  echo "FAIL  $failures of ${#checks[@]} views missing, empty or wrong in $views"
  exit 1
fi
echo "PASS  ${#checks[@]} views in $views"

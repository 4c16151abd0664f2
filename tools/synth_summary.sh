#!/usr/bin/env bash
# One line per synthesis run: cells, registers, SLVT share and the slack that gatesyn estimates for the layout
# tools/synth_summary.sh OUT_DIR...
set -euo pipefail

for dir in "$@"; do
  log=$dir/synth.log
  note=$(grep -h "\[FLOW-040\]" "$log" || true)
  if [ -z "$note" ]; then
    echo "$dir: no result line in $log" >&2
    exit 1
  fi
  cells=$(sed -E 's/.*\[FLOW-040\] ([0-9]+) cells.*/\1/' <<< "$note")
  registers=$(sed -E 's/.* ([0-9]+) of them registers.*/\1/' <<< "$note")
  if grep -q "is met with" <<< "$note"; then
    slack=$(sed -E 's/.*is met with (-?[0-9.]+) ps.*/\1/' <<< "$note")
  elif grep -q "is missed by" <<< "$note"; then
    slack=-$(sed -E 's/.*is missed by ([0-9.]+) ps.*/\1/' <<< "$note")
  else
    echo "$dir: unread result line: $note" >&2
    exit 1
  fi
  ideal=$(awk '/^worst slack/ {print $3}' "$dir/results.txt")
  slvt=$(awk '$3 ~ /_ASAP7_75t_SL$/ {s += $1} $3 ~ /_ASAP7_75t_/ {n += $1} END {if (n) printf "%.1f", 100 * s / n; else print "none"}' "$dir/cells.txt")
  printf "%-40s cells %6d  registers %6d  slvt %5s%%  estimated slack %6s ps  ideal-clock slack %s ps\n" \
    "$dir" "$cells" "$registers" "$slvt" "$slack" "$ideal"
done

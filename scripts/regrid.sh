#!/bin/bash
# Carries a changed bump mesh into a routed database: regrid.sh OLD_PDN NEW_PDN ROUTED OUTPUT WORK
# OLD_PDN is the grid stage's database that the routed one was built from, NEW_PDN the grid stage's database with the
# new settings. The carry is made only where the result is the database that the whole flow would give:
#   - the routed database's grid is the old grid stage's, shape for shape;
#   - the two grid stages differ only in M9, V8, V8's via definitions and the bump pins;
# and the result's grid is then the new grid stage's, shape for shape.
set -euo pipefail
old=$1 new=$2 routed=$3 output=$4 work=$5
mkdir -p "$work"
shapes() {
  DATABASE=$1 OUTPUT=$2 $OPENROAD scripts/grid_shapes.tcl > "$2.log" 2>&1 || { tail -5 "$2.log"; exit 1; }
}
top() {
  grep -E "^(VDD|VSS) (wire M9|via V8|bpin) |^- viadef via8_" "$1" || true
}
below() {
  grep -vE "^(VDD|VSS) (wire M9|via V8|bpin) |^- viadef via8_" "$1" || true
}
shapes "$old" "$work/old.txt"
shapes "$new" "$work/new.txt"
shapes "$routed" "$work/routed.txt"
if ! diff -q "$work/old.txt" "$work/routed.txt" > /dev/null; then
  echo "regrid: $routed does not carry the grid of $old" >&2
  exit 1
fi
if ! diff -q <(below "$work/old.txt") <(below "$work/new.txt") > /dev/null; then
  echo "regrid: $old and $new differ below M9" >&2
  exit 1
fi
if [ -z "$(top "$work/new.txt")" ]; then
  echo "regrid: $new has no M9 shapes" >&2
  exit 1
fi
DATABASE=$routed GRID=$work/new.txt OUTPUT=$output $OPENROAD scripts/regrid.tcl > "$work/regrid.log" 2>&1 \
  || { tail -5 "$work/regrid.log"; exit 1; }
shapes "$output" "$work/result.txt"
if ! diff -q "$work/new.txt" "$work/result.txt" > /dev/null; then
  echo "regrid: the grid of $output is not that of $new" >&2
  exit 1
fi
tail -1 "$work/regrid.log"
echo "regrid: $output carries the grid of $new"

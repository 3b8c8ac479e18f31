#!/usr/bin/env bash
# The routed repair's legalization must move a cell that the cells it holds leave
# illegal (tests/eco_legalize/legalize.tcl), on the partition's placed database. A copy
# of flow/cotdr/eco.tcl whose legalization does not legalize again after failed checks
# must fail the same test.
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/eco_legalize}
checkpoint=${CHECKPOINT:-build/tone_channel/4_place.odb}
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$checkpoint" ]; then
  echo "eco legalize test failed: no placed database $checkpoint"
  exit 1
fi

run() {
  ECO_SCRIPT=$1 CHECKPOINT=$checkpoint openroad -no_init -no_splash -exit tests/eco_legalize/legalize.tcl > "$2" 2>&1
}

status=0
run flow/cotdr/eco.tcl "$work/committed.log" || status=1
grep -q 'FLW-0559' "$work/committed.log" || status=1
grep -q 'legalize ended with the placement checks passing' "$work/committed.log" || status=1
if [ "$status" != 0 ]; then
  tail -n 20 "$work/committed.log"
  echo "eco legalize test failed: the legalization left the placement checks failing"
  exit 1
fi

# planted fault: no second legalization after failed checks
sed 's/^  if {\$failed} {$/  if {0} {/' flow/cotdr/eco.tcl > "$work/planted_eco.tcl"
if cmp -s flow/cotdr/eco.tcl "$work/planted_eco.tcl"; then
  echo "eco legalize test failed: the fault could not be planted"
  exit 1
fi
if run "$work/planted_eco.tcl" "$work/planted.log"; then
  tail -n 20 "$work/planted.log"
  echo "eco legalize test failed: the planted copy passed"
  exit 1
fi
grep -q 'DPL-0033' "$work/planted.log" || { tail -n 20 "$work/planted.log"; echo "eco legalize test failed: the planted copy failed for another reason"; exit 1; }
echo "eco legalize test passed: the committed legalization moved the held cell, the planted copy left it"

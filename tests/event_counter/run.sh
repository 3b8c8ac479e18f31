#!/usr/bin/env bash
# The event counter proved equal to a plain 32-bit counter in every cycle by
# k-induction, then a copy whose flags leave reset set, which the proof must refuse
# with a counterexample.
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/event_counter}
rm -rf "$work"
mkdir -p "$work/committed" "$work/planted"

prove() {
  local folder=$1
  cp tests/event_counter/counter_check.sv tests/event_counter/prove.sby "$folder/"
  (cd "$folder" && sby -f prove.sby > prove.log 2>&1)
  tail -n 1 "$folder/prove.log"
  grep -q "DONE (PASS" "$folder/prove.log"
}

cp rtl/top/event_counter.sv "$work/committed/"
prove "$work/committed" || { echo "event counter proof failed"; exit 1; }

sed "s/all_ones <= 1'b0;/all_ones <= 1'b1;/" rtl/top/event_counter.sv > "$work/planted/event_counter.sv"
cmp -s rtl/top/event_counter.sv "$work/planted/event_counter.sv" && { echo "planted change did not apply"; exit 1; }
prove "$work/planted"
grep -q "DONE (FAIL" "$work/planted/prove.log" || { echo "the proof found no counterexample on a counter whose flags leave reset set"; exit 1; }
echo "event counter proved, and the planted change refused"

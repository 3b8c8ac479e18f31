#!/usr/bin/env bash
# The CORDIC stage test on the committed stage, then on a copy that drops the
# carry out of the low bits, which the test must refuse.
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/cordic}
rm -rf "$work"
mkdir -p "$work"

run() {
  local stage=$1
  local log=$2
  iverilog -g2012 -o "$work/sim" tests/cordic/cordic_stage_tb.sv "$stage" tests/cordic/clock_gate_model.sv \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; return 2; }
  vvp -n "$work/sim" > "$log" 2>&1
  tail -n 3 "$log"
}

run rtl/top/cordic_stage.sv "$work/stage.log" || exit 1
grep -q "^CORDIC STAGES PASS" "$work/stage.log" || { echo "cordic stage test failed"; exit 1; }

sed 's/assign carry_x = low_x\[SECOND+1\];/assign carry_x = 1'"'"'b0;/' rtl/top/cordic_stage.sv > "$work/dropped_carry.sv"
cmp -s rtl/top/cordic_stage.sv "$work/dropped_carry.sv" && { echo "planted change did not apply"; exit 1; }
run "$work/dropped_carry.sv" "$work/dropped_carry.log"
grep -q "^CORDIC STAGES FAIL" "$work/dropped_carry.log" || { echo "the test passed a stage without its carry"; exit 1; }
echo "cordic stage test passed, and refused the planted change"

#!/usr/bin/env bash
# The FIR registers only bits [31:0] of its product's sum row and [32:0] of its
# carry row, and adds 4'hf back above the sum row. This proves by SAT, for every
# value of the digit and folded registers (free inputs in a combinational proof,
# so every tap set is covered), that level_4[0][35:32] is 4'hf and
# level_4[1][35:33] is zero in all four lanes. A copy whose rows stand two
# bits too high must fail.
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/fir_product}
rm -rf "$work"
mkdir -p "$work"

prove() {
  local source=$1
  local log=$2
  local script=${log%.log}.ys
  {
    echo "read_slang rtl/tone/comp_fir_coef_pkg.sv $source tests/fir_product/clock_gate_stub.sv --top comp_fir"
    echo "proc"
    echo "flatten"
    echo "memory"
    echo "async2sync"
    # one step from a free state: every register, the digits and folded ones among them, is an input
    printf 'sat -seq 1'
    for lane in 0 1 2 3; do
      printf " -prove \\g_multiply[%d].level_4[35:32] 4'b1111" "$lane"
      printf " -prove \\g_multiply[%d].level_4[71:69] 3'b000" "$lane"
    done
    echo " -verify"
  } > "$script"
  yosys -s "$script" > "$log" 2>&1
}

prove rtl/tone/comp_fir.sv "$work/committed.log"
status=$?
grep -q 'SAT proof finished - no model found: SUCCESS!' "$work/committed.log" || status=1
if [ "$status" != 0 ]; then
  tail -n 20 "$work/committed.log"
  echo "fir product test failed: the top bits are not proved constant"
  exit 1
fi

sed 's/signed_magnitude\[20:0\]}) << (2 \* d);/signed_magnitude[20:0]}) << (2 * d + 2);/' \
  rtl/tone/comp_fir.sv > "$work/comp_fir.sv"
cmp -s rtl/tone/comp_fir.sv "$work/comp_fir.sv" && { echo "planted change did not apply"; exit 1; }
if prove "$work/comp_fir.sv" "$work/planted.log"; then
  echo "the proof passed a FIR whose rows stand two bits too high"
  exit 1
fi
grep -q 'model found: FAIL!' "$work/planted.log" || { tail -n 20 "$work/planted.log"; echo "planted copy did not fail by a counterexample"; exit 1; }
echo "fir product test passed: top bits constant in all four lanes, and the planted change refused"

#!/usr/bin/env bash
# deliberate test fault: the adc_clk leaf buffer of the adc_x[0] capture flop swapped for
# a delay cell, which clocks eight lanes late, for the ADC pin timing check to refuse
set -u
out=${OUT:-build/flat_timing}/fault
mkdir -p "$out"
netlist=${TOP_NETLIST:-build/cotdr/7_final.v}

python3 - "$netlist" "$out/late_leaf.v" <<'EOF' || exit 1
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
flop = re.search(r"\n\s*\S+\s+\\sample_x\[0\]\$_DFF_P_\s+\(([^;]*)\);", text)
clock = flop and re.search(r"\.CLK\(([^)\s]+)\s*\)", flop.group(1))
if not clock:
    sys.exit(f"{source}: no capture flop sample_x[0] with a clock pin")
driver = re.search(r"\n(\s*)(sg13g2_buf_\d+)(\s+\S+\s+\([^;]*\.X\(" + re.escape(clock.group(1)) + r"\s*\)[^;]*\);)", text)
if not driver:
    sys.exit(f"{source}: the clock net {clock.group(1)} of sample_x[0] is not driven by a buffer")
text = text[:driver.start()] + "\n" + driver.group(1) + "sg13g2_dlygate4sd3_1" + driver.group(3) + text[driver.end():]
open(target, "w").write(text)
print(f"{driver.group(2)} on {clock.group(1)} swapped for sg13g2_dlygate4sd3_1")
EOF

MODE=func CORNER=slow TOP_NETLIST="$out/late_leaf.v" OUT="$out" \
  sta -no_init -no_splash -threads 2 -exit scripts/adc_capture.tcl > "$out/late_leaf.log" 2>&1
status=$?
rm -f "$out/late_leaf.v" "$out"/parasitics/*
if [ "$status" -ne 1 ] || ! grep -q "ADC CAPTURE FAIL: .*outside the ADC's" "$out/late_leaf.log"; then
  echo "the ADC capture check did not refuse a late leaf of the capture clock (exit $status)"
  tail -n 5 "$out/late_leaf.log"
  exit 1
fi
echo "the ADC capture check refused a late leaf of the capture clock:"
grep "ADC CAPTURE FAIL" "$out/late_leaf.log"

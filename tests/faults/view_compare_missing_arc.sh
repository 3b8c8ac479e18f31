#!/usr/bin/env bash
# deliberate test fault: the hold arc of adc_x[0] taken out of the top's slow models, for
# the comparison with flat timing to refuse, as a missing arc or as a lane without its
# hold check against the pin statement
set -u
handoff=${HANDOFF:-build/handoff}
out=${OUT:-$handoff}/fault/missing_arc
rm -rf "$out"
mkdir -p "$out/cotdr" "$out/tone_channel"
for file in "$handoff"/cotdr/* "$handoff"/tone_channel/*; do
  ln -s "$(realpath "$file")" "$out/${file#"$handoff"/}"
done
for change in late early; do
  rm "$out/cotdr/cotdr_slow_$change.lib"
  python3 - "$handoff/cotdr/cotdr_slow_$change.lib" "$out/cotdr/cotdr_slow_$change.lib" <<'PY' || exit 1
import sys

source, target = sys.argv[1:]
text = open(source).read()
pin = text.find('pin("adc_x[0]")')
arc = text.find("timing_type : hold_rising;", pin)
start = text.rfind("timing() {", pin, arc)
if pin < 0 or arc < 0 or start < 0:
    sys.exit(f"{source}: no hold arc on adc_x[0]")
depth = 0
for end in range(start, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0 and text[end] == "}":
        break
open(target, "w").write(text[:start] + text[end + 1:])
PY
done

HANDOFF="$out" OUT="$out/compare" TABLES="$handoff/tables" VIEW_CORNERS=slow PARTITION_CORNERS=none STATEMENT_CORNERS=slow \
  sta -no_init -no_splash -threads 2 -exit scripts/view_compare.tcl > "$out/compare.log" 2>&1
status=$?
if [ "$status" -ne 1 ] || ! grep -Eq "adc_x\[0\] hold adc_clk rise has no arc in the view|no hold check of adc_x\[0\] against adc_clk" "$out/compare.log"; then
  echo "the comparison did not refuse a model without the hold arc of adc_x[0] (exit $status)"
  tail -n 5 "$out/compare.log"
  exit 1
fi
rm -rf "$out/cotdr" "$out/tone_channel" "$out/compare"
echo "the comparison refused a model without the hold arc of adc_x[0]:"
grep -E "VIEW COMPARE FAIL|no arc in the view|no hold check" "$out/compare.log"

#!/usr/bin/env bash
# deliberate test fault: the setup check of reg_wdata[0] in the top's slow late model made
# 0.05 ns smaller, for the comparison's bound to refuse. The model asks about 0.016 ns
# more than flat timing there (the reg_clk pin's wire, scripts/port_figures.tcl), so the
# planted model asks some 0.034 ns less.
set -u
handoff=${HANDOFF:-build/handoff}
out=${OUT:-$handoff}/fault/optimistic_model
rm -rf "$out"
mkdir -p "$out/cotdr" "$out/tone_channel"
for file in "$handoff"/cotdr/* "$handoff"/tone_channel/*; do
  ln -s "$(realpath "$file")" "$out/${file#"$handoff"/}"
done
rm "$out/cotdr/cotdr_slow_late.lib"

python3 - "$handoff/cotdr/cotdr_slow_late.lib" "$out/cotdr/cotdr_slow_late.lib" <<'PY' || exit 1
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pin = text.find('pin("reg_wdata[0]")')
arc = text.find("timing_type : setup_rising;", pin)
end = text.find("timing()", arc)
end = len(text) if end < 0 else end
if pin < 0 or arc < 0:
    sys.exit(f"{source}: no setup arc on reg_wdata[0]")


def lower(match):
    values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) - 0.05:.5f}", match.group(1))
    return f"values({values});"


body = re.sub(r"values\(((?:[^;])*)\);", lower, text[arc:end])
open(target, "w").write(text[:arc] + body + text[end:])
PY

HANDOFF="$out" OUT="$out/compare" TABLES="$handoff/tables" VIEW_CORNERS=slow PARTITION_CORNERS=none STATEMENT_CORNERS=slow \
  sta -no_init -no_splash -threads 2 -exit scripts/view_compare.tcl > "$out/compare.log" 2>&1
status=$?
if [ "$status" -ne 1 ] || ! grep -Eq "reg_wdata\[0\] setup reg_clk rise optimistic by 0\.0[2-5]" "$out/compare.log"; then
  echo "the comparison did not refuse a model that asks 0.05 ns less setup of reg_wdata[0] (exit $status)"
  tail -n 5 "$out/compare.log"
  exit 1
fi
rm -rf "$out/cotdr" "$out/tone_channel" "$out/compare"
echo "the comparison refused a model that asks 0.05 ns less setup of reg_wdata[0]:"
grep -E "VIEW COMPARE FAIL|optimistic by" "$out/compare.log"

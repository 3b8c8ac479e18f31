#!/usr/bin/env bash
# Steps of the landing check. Each one passes or fails; the last line counts them.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

# generated cases equal what their generators write now
cases_current() {
  local scratch
  scratch=$(mktemp -d)
  cp -r tests/cases "$scratch/committed"
  python3 model/gen_tone_cases.py && python3 model/gen_top_cases.py || return 1
  diff -r "$scratch/committed" tests/cases
}

signoff_function() {
  local level=$1
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff-$level" \
    > "$out/signoff-$level.txt"
  cat "$out/signoff-$level.txt"
  signoff_verdict "$out/signoff-$level.txt"
}

signoff_early() {
  local level=$1
  local input=$2
  signoff run "signoff/$level.toml" --early "$input" --out "$out/early-$level" \
    | tee "$out/early-$level.txt"
  signoff_verdict "$out/early-$level.txt"
}

floorplan_targets() {
  LEVEL=tone_channel CHECKPOINT=build/tone_channel/4_place.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

# the floorplan check must refuse a database with a turned SRAM and a moved pin
floorplan_check_fails_on_bad_input() {
  openroad -no_init -no_splash -exit tests/faults/damage_floorplan.tcl || return 1
  if LEVEL=tone_channel CHECKPOINT=build/ci/damaged.odb \
      openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$out/damaged_check.log" 2>&1; then
    echo "the floorplan check passed a damaged database"
    return 1
  fi
  grep -q "faces" "$out/damaged_check.log" && grep -q "outside the group" "$out/damaged_check.log"
}

step numpy python3 -c "import numpy"
step cases_current cases_current
step four_state python3 scripts/four_state.py tone_channel cotdr --out "$out/four_state"
step four_state_fault bash tests/faults/four_state_unreset.sh
step cordic_stages bash tests/cordic/run.sh "$out/cordic"
step multiplier bash tests/multiplier/run.sh "$out/multiplier"
step event_counter bash tests/event_counter/run.sh "$out/event_counter"
step fir_product bash tests/fir_product/run.sh "$out/fir_product"
# The top's mutants take about ten minutes, so they run beside the flow steps.
signoff_function cotdr > "$out/function_cotdr.log" 2>&1 &
top_function=$!
top_start=$SECONDS
step function_tone_channel signoff_function tone_channel
step place_tone_channel make ci-place
step floorplan_targets floorplan_targets
step floorplan_check_fails floorplan_check_fails_on_bad_input
step eco_legalize bash tests/eco_legalize/run.sh "$out/eco_legalize"
step early_tone_channel signoff_early tone_channel build/tone_channel/4_place.odb
step synth_cotdr make build/cotdr/1_synth.v
step early_cotdr signoff_early cotdr build/cotdr/1_synth.v

echo "=== function_cotdr"
if wait "$top_function"; then
  passed=$((passed + 1))
  echo "--- function_cotdr passed in $((SECONDS - top_start)) s"
else
  failed=$((failed + 1))
  failures+=(function_cotdr)
  echo "--- function_cotdr FAILED in $((SECONDS - top_start)) s"
  tail -n 40 "$out/function_cotdr.log"
fi

finish ci

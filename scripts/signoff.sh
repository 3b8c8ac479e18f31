#!/usr/bin/env bash
# Steps of the full sign-off: every level from its RTL to GDS, the sign-off command
# at each level, and the project's own scripts. Each step passes or fails; the last
# line counts them.
set -u
cd "$(dirname "$0")/.."

out=build/signoff-steps
rm -rf "$out"
mkdir -p "$out"
source scripts/steps.sh

signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j 4 --record | tee "$out/signoff-$level.txt"
  grep -q '^SIGNOFF PASS' "$out/signoff-$level.txt"
}

# a step run beside others, judged once it ends
finished() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}

# The partition's sign-off runs while the top is built, and the top's beside the
# project's own scripts. The IR drop check needs both sign-off runs' power tables.
step build_tone_channel make tone_channel_final tone_channel_views
signoff_level tone_channel > "$out/signoff_tone_channel.out" 2>&1 &
tone_signoff=$!
step build_cotdr make cotdr_final
step signoff_tone_channel finished $tone_signoff "$out/signoff_tone_channel.out"
signoff_level cotdr > "$out/signoff_cotdr.out" 2>&1 &
top_signoff=$!
step four_state make four_state
step scan_shift make scan_shift
step scan_shift_faults make scan_shift_faults
step flat_timing make flat_timing
step flat_timing_faults make flat_timing_faults
step signoff_cotdr finished $top_signoff "$out/signoff_cotdr.out"
step physical make phys
step physical_faults make phys-faults

finish signoff

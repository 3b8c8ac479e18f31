#!/usr/bin/env bash
# deliberate test fault: one pin of the partition's abstract moved by a track, for the
# check against the pins that the top was built with to refuse
set -u
handoff=${HANDOFF:-build/handoff}
out=${OUT:-$handoff}/fault
mkdir -p "$out"
awk '/^  PIN smp_valid$/ { pin = 1 } pin && $1 == "RECT" && !moved { $2 += 0.48; $4 += 0.48; $0 = "        " $0; moved = 1 } { print }' \
  "$handoff/tone_channel/tone_channel.lef" > "$out/moved_pin.lef"
if cmp -s "$out/moved_pin.lef" "$handoff/tone_channel/tone_channel.lef"; then
  echo "no pin smp_valid to move in $handoff/tone_channel/tone_channel.lef"
  exit 1
fi

python3 scripts/block_pins.py "$out/moved_pin.lef" tone_channel "$handoff/work/cotdr/cotdr_tone_channel_pins.tsv" \
  > "$out/moved_pin.log" 2>&1
status=$?
rm -f "$out/moved_pin.lef"
if [ "$status" -eq 0 ] || ! grep -q "pin shapes gone" "$out/moved_pin.log"; then
  echo "the pin check did not refuse a moved pin (exit $status)"
  tail -n 5 "$out/moved_pin.log"
  exit 1
fi
echo "the pin check refused a moved pin:"
cat "$out/moved_pin.log"

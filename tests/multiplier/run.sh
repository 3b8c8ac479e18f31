#!/usr/bin/env bash
# Every product of the drift tracker's carry-save multiplier, 2^33 in all, split over
# JOBS processes, then a copy without the Booth rows' +1 terms, which must fail.
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/multiplier}
jobs=${JOBS:-4}
rm -rf "$work"
mkdir -p "$work"

build() {
  local source=$1
  local folder=$2
  verilator --cc --exe --build -O3 -Wno-fatal --Mdir "$folder" -CFLAGS -O2 \
    "$source" tests/multiplier/exhaustive.cpp -o exhaustive > "$folder.log" 2>&1 \
    || { tail -n 20 "$folder.log"; return 1; }
}

build rtl/top/carry_save_multiplier.sv "$work/committed" || exit 1
pids=()
for ((part = 0; part < jobs; part++)); do
  first=$(( -32768 + part * 65536 / jobs ))
  last=$(( -32768 + (part + 1) * 65536 / jobs ))
  "$work/committed/exhaustive" "$first" "$last" > "$work/part$part.log" 2>&1 &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
cat "$work"/part*.log
[ "$(grep -c ', 0 wrong$' "$work"/part*.log | awk -F: '{ total += $2 } END { print total }')" = "$jobs" ] || failed=1
[ "$failed" = 0 ] || { echo "multiplier test failed"; exit 1; }

sed 's/rows\[9\]\[2 \* digit\] = negative;/rows[9][2 * digit] = 1'"'"'b0;/' rtl/top/carry_save_multiplier.sv \
  > "$work/carry_save_multiplier.sv"
cmp -s rtl/top/carry_save_multiplier.sv "$work/carry_save_multiplier.sv" && { echo "planted change did not apply"; exit 1; }
build "$work/carry_save_multiplier.sv" "$work/planted" || exit 1
if "$work/planted/exhaustive" -4 4 > "$work/planted.log" 2>&1; then
  echo "the test passed a multiplier without its +1 terms"
  exit 1
fi
tail -n 1 "$work/planted.log"
echo "multiplier test passed over every product, and refused the planted change"

#!/bin/bash
# The pin comparison of the two top outlines as built, then with a reduced outline's pin file
# made bad: clk shifted one M4 track north (0.048 um) and the first two iq_ pins swapped, a
# line cut short, a pin left out, and a missing file. A notch pin that lies in the strip may
# move: with the reduced die cut back to 255.1 um, the last retire pin moves west and passes.
# Usage: tests/cases/pin_compare_bad/run.sh [base pin file] [reduced pin file], from the
# project's root; CASE_WORK moves its folder.
build=${BUILD_DIR:-build}
base=${1:-$build/rob_top/pins_floorplan.txt}
reduced=${2:-$build/rob_top_strip/pins_floorplan.txt}
work=${CASE_WORK:-$build/own_checks_work/pin_compare_bad}
mkdir -p "$work"

# One comparison against the base; its output without the moved pins' lines goes to out
compare() {
  out=$(python3 scripts/compare_pins.py "$base" "$1" 2>&1 | grep -v '^moved '; exit ${PIPESTATUS[0]})
  status=$?
  echo "$out"
}

source tests/cases/expect.sh

echo "-- as built"
compare "$reduced"
expect "$out" '^compare_pins: [0-9]* pins in the base, [0-9]* in the reduced outline, [1-9][0-9]* moved, 0 failures'
expect_absent "$out" '^FAIL'
expect_exit $status 0

echo "-- clk one track north, two iq_ pins swapped"
read -r first second < <(awk '$1 == "pin" && $11 == "east" && $12 <= 2 { printf "%s ", $2 }' "$reduced")
echo "swapped $first and $second"
awk -v first="$first" -v second="$second" '
  $1 == "pin" && $2 == "clk" { $6 = sprintf("%.4f", $6 + 0.048); $8 = sprintf("%.4f", $8 + 0.048)
                               $10 = sprintf("%.4f", $10 + 0.048) }
  $1 == "pin" && $2 == first { $2 = second; print; next }
  $1 == "pin" && $2 == second { $2 = first }
  { print }' "$reduced" > "$work/moved.txt"
compare "$work/moved.txt"
expect "$out" '^FAIL pin clk moved from '
expect "$out" "^FAIL pin ${first//[/\\[} moved from east 1 to east 2 along its edge"
expect "$out" "^FAIL pin ${second//[/\\[} moved from east 2 to east 1 along its edge"
expect "$out" '^compare_pins: .* 3 failures'
expect_exit $status 1

echo "-- the last retire pin in the strip of a reduced die 255.1 um wide, moved west in order"
awk '$1 == "die" { $4 = "255.1000" }
  $1 == "pin" && $2 == "ret_payload[511]" { $5 = sprintf("%.4f", $5 - 0.024); $7 = sprintf("%.4f", $7 - 0.024)
                                            $9 = sprintf("%.4f", $9 - 0.024) }
  { print }' "$reduced" > "$work/notch.txt"
compare "$work/notch.txt"
expect "$out" '^compare_pins: .* 120 moved, 0 failures (strip from x = 255.1000 um)'
expect_exit $status 0

echo "-- a line cut short"
awk '$1 == "pin" && $11 == "west" && !done { NF = 9; done = 1 } { print }' "$reduced" > "$work/short.txt"
compare "$work/short.txt"
expect "$out" "^FAIL .*short.txt:[0-9]*: cannot read 'pin "
expect_exit $status 1

echo "-- a pin left out"
grep -v '^pin scan_en ' "$reduced" > "$work/missing_pin.txt"
compare "$work/missing_pin.txt"
expect "$out" '^FAIL pin scan_en is missing from '
expect_exit $status 1

echo "-- a missing file"
compare "$work/none.txt"
expect "$out" '^FAIL cannot read .*none.txt'
expect_exit $status 1

finish

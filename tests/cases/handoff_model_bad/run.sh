#!/bin/bash
# The top's early and late models at SS against flat timing as delivered, then with bad inputs:
# the raw write_timing_model view as both libraries, one late clock-to-output table 3 ps short,
# and a missing early library.
# Usage: tests/cases/handoff_model_bad/run.sh, from the project's root, after make handoff;
# CASE_WORK moves its folder.
build=${BUILD_DIR:-build}
work=${CASE_WORK:-$build/own_checks_work/handoff_model_bad}
handoff=$build/handoff
mkdir -p "$work"

# One check session at SS; late and early libraries as arguments
check() {
  env CORNER=SS HANDOFF_LIB_LATE="$1" HANDOFF_LIB_EARLY="$2" HANDOFF_REPORT="$work/compare.txt" \
    sta -no_init -no_splash -exit -threads "${THREADS:-2}" scripts/check_handoff_model.tcl 2>&1 \
    | grep -v '^Warning'
  return ${PIPESTATUS[0]}
}

source tests/cases/expect.sh

echo "-- as delivered"
out=$(check "$handoff/rob_top_SS_late.lib" "$handoff/rob_top_SS_early.lib")
status=$?
echo "$out"
expect "$out" '^PASS handoff_model_SS: [1-9][0-9]* port arcs compared, each within'
expect_exit $status 0

echo "-- the raw model as both libraries"
sed 's/^library *( *"*rob_top_SS"* *)/library("rob_top_SS_raw_late")/' "$handoff/checks/rob_top_SS_raw.lib" > "$work/raw_late.lib"
sed 's/^library *( *"*rob_top_SS"* *)/library("rob_top_SS_raw_early")/' "$handoff/checks/rob_top_SS_raw.lib" > "$work/raw_early.lib"
out=$(check "$work/raw_late.lib" "$work/raw_early.lib")
status=$?
echo "$out"
expect "$out" '^FAIL handoff_model_SS: beyond the 2.0 ps bound'
expect_failure $status

echo "-- one late clock-to-output table 3 ps short"
awk '
  /^ *pin\("ret_valid"\)/ { in_pin = 1 }
  in_pin && /cell_rise\(/ { in_table = 1 }
  in_table && /values\(/ && !done {
    match($0, /"[^"]+"/)
    split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    line = ""
    for (i = 1; i <= length(values); i++) {
      line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] - 3)
    }
    sub(/"[^"]+"/, "\"" line "\"")
    done = 1
  }
  { print }
' "$handoff/rob_top_SS_late.lib" > "$work/short_late.lib"
if cmp -s "$work/short_late.lib" "$handoff/rob_top_SS_late.lib"; then
  echo "the late library has no ret_valid table to shorten"
  failed=$((failed + 1))
fi
out=$(check "$work/short_late.lib" "$handoff/rob_top_SS_early.lib")
status=$?
echo "$out"
expect "$out" '^FAIL handoff_model_SS: beyond the 2.0 ps bound: clk to output, late -3.0 ps\|^FAIL handoff_model_SS: beyond the 2.0 ps bound: clk to output, late'
expect_failure $status

echo "-- no early library"
out=$(check "$handoff/rob_top_SS_late.lib" "$work/none.lib")
status=$?
echo "$out"
expect "$out" '^FAIL handoff_model_SS: cannot read'
expect_failure $status

finish

#!/bin/bash
# The floorplan check against a placed top: the project's settings pass the channel, pin and
# notch checks, the bad settings here fail them, the full outline read as the reduced one fails the
# strip check, and a missing database fails the inputs.
# Usage: tests/cases/floorplan_bad/run.sh [database], from the project's root.
db=${1:-${BUILD_DIR:-build}/rob_top/5_dplace.odb}
scan_report=$(dirname "$db")/reports/scan_chains.txt
case_dir=tests/cases/floorplan_bad
check() {
  LEVEL=rob_top TOP_VARIANT=${TOP_VARIANT:-} CHECK_DB=$1 CHECK_SETTINGS=$2 CHECK_SCAN_REPORT=$scan_report \
    openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
    | grep -E '^(PASS|FAIL) |^check_floorplan'
  return ${PIPESTATUS[0]}
}

source tests/cases/expect.sh

echo "-- project settings"
good=$(check "$db" flow/rob_top/settings.tcl)
echo "$good"
expect "$good" '^PASS channels'
expect "$good" '^PASS pins'
expect "$good" '^PASS notch: .*strips of 0.144 um beside it'

echo "-- bad settings"
bad=$(check "$db" $case_dir/settings.tcl)
status=$?
echo "$bad"
expect "$bad" '^FAIL channels: settings ask for 14.0 um'
expect "$bad" '^FAIL pins: iq_'
expect "$bad" '^FAIL notch: no strip of 0.300 um beside the notch on M1'
[ $status -ne 0 ] && passed=$((passed + 1)) || { echo "expected a non-zero exit"; failed=$((failed + 1)); }

echo "-- a retire pin moved into the strip"
moved=${TMPDIR:-/tmp}/floorplan_bad_moved_$$.odb
CHECK_DB=$db MOVED_DB=$moved openroad -no_init -exit $case_dir/move_retire_pin.tcl > /dev/null 2>&1
strip=$(check "$moved" flow/rob_top/settings.tcl)
status=$?
rm -f "$moved"
echo "$strip" | grep '^FAIL'
expect "$strip" '^FAIL strip: ret_payload\[511\] at x'
[ $status -ne 0 ] && passed=$((passed + 1)) || { echo "expected a non-zero exit"; failed=$((failed + 1)); }

echo "-- the full outline checked as the reduced one"
reduced=$(TOP_VARIANT=strip check "$db" flow/rob_top/settings.tcl)
status=$?
echo "$reduced" | grep '^FAIL'
expect "$reduced" '^FAIL strip: die is 285.120 x 209.250 um, the base outline less its strip 256.608 x 209.250'
[ $status -ne 0 ] && passed=$((passed + 1)) || { echo "expected a non-zero exit"; failed=$((failed + 1)); }

echo "-- missing database"
missing=$(check $case_dir/missing.odb flow/rob_top/settings.tcl)
status=$?
echo "$missing"
expect "$missing" '^FAIL inputs: cannot read'
[ $status -ne 0 ] && passed=$((passed + 1)) || { echo "expected a non-zero exit"; failed=$((failed + 1)); }

finish

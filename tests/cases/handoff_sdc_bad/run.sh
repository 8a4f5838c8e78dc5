#!/bin/bash
# The bank's delivered func SDC against the flow's constraints as delivered, then with bad
# inputs: the allocation inputs' budget 1 ps longer, the committed constraints (which need the
# clock arrival helper) and a missing SDC.
# Usage: tests/cases/handoff_sdc_bad/run.sh, from the project's root, after make handoff;
# CASE_WORK moves its folder.
build=${BUILD_DIR:-build}
work=${CASE_WORK:-$build/own_checks_work/handoff_sdc_bad}
delivered=$build/handoff/rob_bank_func.sdc
mkdir -p "$work"

# One check session of the bank in func; the SDC to read as argument
check() {
  env LEVEL=rob_bank MODE=func HANDOFF_SDC="$1" \
    sta -no_init -no_splash -exit -threads "${THREADS:-2}" scripts/check_handoff_sdc.tcl 2>&1 \
    | grep -v '^Warning'
  return ${PIPESTATUS[0]}
}

source tests/cases/expect.sh

echo "-- as delivered"
out=$(check "$delivered")
status=$?
echo "$out"
expect "$out" '^PASS handoff_sdc_rob_bank_func: [1-9][0-9]* port figures match'
expect_exit $status 0

echo "-- the allocation inputs' budget 1 ps longer"
awk '!done && sub(/-max 300 \$inputs$/, "-max 301 $inputs") { done = 1 } { print }' "$delivered" > "$work/longer.sdc"
echo "$(diff "$delivered" "$work/longer.sdc" | grep -c '^>') line changed"
out=$(check "$work/longer.sdc")
status=$?
echo "$out"
expect "$out" 'differs: alloc_[a-z_]*\[[0-9]*\] *SS *[a-z]* max'
expect "$out" '^FAIL handoff_sdc_rob_bank_func: [1-9][0-9]* of [1-9][0-9]* port figures differ'
expect_exit $status 1

echo "-- the constraints as committed, which source the clock arrival helper"
out=$(check constraints/rob_bank/func.sdc)
status=$?
echo "$out"
expect "$out" '^FAIL handoff_sdc_rob_bank_func: constraints/rob_bank/func.sdc loaded the clock arrival helper'
expect_exit $status 1

echo "-- missing SDC"
out=$(check "$work/none.sdc")
status=$?
echo "$out"
expect "$out" "^FAIL handoff_sdc_rob_bank_func: cannot read $work/none.sdc"
expect_exit $status 1

finish

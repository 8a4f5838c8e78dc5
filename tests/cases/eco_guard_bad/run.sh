#!/bin/bash
# The ECO's check of the timing repair's figures against a fresh session on the repair's
# database, extracted again. Bad inputs: a result file without the count of timed endpoints
# (as the release's repair session wrote it), no database, a repair session that timed no
# endpoint; then the fresh session's own figures, which pass; the hold 26.2 ps better than the
# fresh session reads, as the release's repair session read it (-4.4 against -30.6 ps) when its
# timer had lost the banks' arcs, with the setup 0.4 ps off, within the tolerance; and each
# figure just past the tolerance: hold and setup 0.6 ps off, one endpoint more.
# Usage: tests/cases/eco_guard_bad/run.sh [repair database], from the project's root; the
# database defaults to the top's 9_eco_timing.odb. CASE_WORK moves its folder.
build=${BUILD_DIR:-build}
db=${1:-$build/rob_top/9_eco_timing.odb}
work=${CASE_WORK:-$build/own_checks_work/eco_guard_bad}
mkdir -p "$work"

# One check session: result file, database. The session's SPEF and logs go to the case's folder.
check() {
  env LEVEL=rob_top BUILD_DIR="$work" BANK_ABSTRACT_DIR="${BANK_ABSTRACT_DIR:-$build/rob_bank/abstract}" \
    ECO_CHECK="$1" ECO_CHECK_DB="$2" openroad -no_init -exit -threads "${THREADS:-4}" flow/eco.tcl 2>&1 \
    | grep 'ECO check: '
  return ${PIPESTATUS[0]}
}

# A result file (name) from figures: setup and hold slack (s) after the repair, timed endpoints
result() {
  echo "repaired -2.7823077175526123e-11 -6.165901123011963e-11 $2 $3 $4" > "$work/$1"
  echo "$work/$1"
}

# A figure in seconds moved by some ps
moved() {
  awk -v s="$1" -v ps="$2" 'BEGIN { printf "%.17g", s + ps * 1e-12 }'
}

source tests/cases/expect.sh

echo "-- the release repair session's result, without an endpoint count"
echo "repaired -2.7823077175526123e-11 -6.165901123011963e-11 -2.3947954730374477e-11 -4.432620936967169e-12" \
  > "$work/no_count.txt"
out=$(check "$work/no_count.txt" "$db")
status=$?
echo "$out"
expect "$out" "ECO check: .*no_count.txt holds 'repaired .*', not 'repaired', the slacks before"
expect_absent "$out" 'the fresh session agrees'
expect_exit $status 1

echo "-- no database"
out=$(check "$(result any.txt -2.4e-11 -3.0e-11 100)" "$work/none.odb")
status=$?
echo "$out"
expect "$out" "ECO check: no database '.*none.odb' to read"
expect_exit $status 1

echo "-- a repair session that timed no endpoint"
out=$(check "$(result nothing.txt 0 0 0)" "$db")
status=$?
echo "$out"
expect "$out" '^ECO check: [1-9][0-9]* timed endpoints in a fresh session, 0 in the repair session'
expect "$out" 'ECO check: a fresh session disagrees with the repair session on [1-3] of 3 figures'
expect_absent "$out" 'the fresh session agrees'
expect_exit $status 1

# The fresh session's figures, in seconds and a count
read -r setup hold endpoints < <(sed -n 's/^ECO check: fresh session figures //p' <<< "$out")
echo "fresh session: setup $setup s, hold $hold s, $endpoints timed endpoints"
expect "$setup $hold $endpoints" '^-\{0,1\}[0-9.e+-]* -\{0,1\}[0-9.e+-]* [1-9][0-9]*$'

echo "-- the fresh session's own figures"
out=$(check "$(result own.txt "$setup" "$hold" "$endpoints")" "$db")
status=$?
echo "$out"
expect "$out" '^ECO check: the fresh session agrees with the repair session'
expect_absent "$out" 'disagrees'
expect_exit $status 0

echo "-- hold 26.2 ps better, setup 0.4 ps"
out=$(check "$(result hold_off.txt "$(moved "$setup" 0.4)" "$(moved "$hold" 26.2)" "$endpoints")" "$db")
status=$?
echo "$out"
expect "$out" '^ECO check: worst hold slack .* ps in a fresh session, .* ps in the repair session'
expect_absent "$out" 'worst setup slack'
expect_absent "$out" 'timed endpoints in a fresh session'
expect "$out" 'disagrees with the repair session on 1 of 3 figures'
expect_exit $status 1

echo "-- hold and setup 0.6 ps off, one endpoint more"
out=$(check "$(result all_off.txt "$(moved "$setup" -0.6)" "$(moved "$hold" 0.6)" $((endpoints + 1)))" "$db")
status=$?
echo "$out"
expect "$out" '^ECO check: worst setup slack .* ps in a fresh session, .* ps in the repair session'
expect "$out" '^ECO check: worst hold slack .* ps in a fresh session, .* ps in the repair session'
expect "$out" "^ECO check: $endpoints timed endpoints in a fresh session, $((endpoints + 1)) in the repair session"
expect "$out" 'disagrees with the repair session on 3 of 3 figures'
expect_exit $status 1

finish

#!/bin/bash
# The ready-path check on the synthesized top as built, then on a top whose pool and cap
# checks leave out a group that the flush in the pin register discards, which puts the flush
# pin registers into disp_ready's path, and on a missing netlist.
# Usage: tests/cases/ready_path_bad/run.sh, from the project's root, after make rob_top-synth
# and the bank's views; CASE_WORK moves its folder.
build=${BUILD_DIR:-build}
work=$(realpath -m "${CASE_WORK:-$build/ready_path_bad}")
case_dir=tests/cases/ready_path_bad
rm -rf "$work"
mkdir -p "$work/tree"

ready_path() {
  env LEVEL=rob_top BANK_ABSTRACT_DIR="$build/rob_bank/abstract" READY_NETLIST="$1" \
    BUILD_DIR="$work/$2" openroad -no_init -exit -threads 1 scripts/ready_path.tcl 2>&1 \
    | grep -v 'ODB-0227\|ODB-0394\|STA-1212'
  return ${PIPESTATUS[0]}
}

source tests/cases/expect.sh

echo "-- as built"
good=$(ready_path "$build/rob_top/1_synth.v" good)
status=$?
echo "$good"
expect "$good" '^FIGURE ready_arrival_ps [0-9]'
expect "$good" '^worst arrival from flush: no path'
expect "$good" '^PASS ready_path'
expect_exit $status 0

echo "-- a discarded group left out of the ready checks"
cp -r design.json rtl flow "$work/tree"
patch -s "$work/tree/rtl/rob_dispatch.sv" $case_dir/pending_group_discard.patch || exit 1
(cd "$work/tree" && LEVEL=rob_top BUILD_DIR="$work/bad" THREADS=1 \
  yosys -q -l "$work/synth_bad.log" -c flow/synth.tcl > /dev/null 2>&1) || { tail -5 "$work/synth_bad.log"; exit 1; }
bad=$(ready_path "$work/bad/rob_top/1_synth.v" bad)
status=$?
echo "$bad"
expect "$bad" '^worst arrival from flush: [0-9]* ps, flush_pin_'
expect "$bad" '^FAIL ready_path: disp_ready is reached from the flush pin registers'
expect_failure $status

echo "-- missing netlist"
missing=$(ready_path "$work/missing.v" missing)
status=$?
echo "$missing"
expect "$missing" '^FAIL ready_path: cannot read'
expect_failure $status

finish

#!/bin/bash
# Flat timing in func at SS as built, then with bad inputs: a clock of 800 ps, a bank SPEF
# that lacks a net, an SDC query that matches nothing, fetch gate outputs without an output
# delay, a clock cut at a bank's root buffer, a delivered SDC whose reference register is not
# there, a bank netlist with a cell no library has, and a missing SPEF.
# Usage: tests/cases/flat_timing_bad/run.sh, from the project's root, after make handoff-outline;
# CASE_WORK moves its folder.
build=${BUILD_DIR:-build}
work=${CASE_WORK:-$build/own_checks_work/flat_timing_bad}
case_dir=tests/cases/flat_timing_bad
mkdir -p "$work"

# One session, func at SS, its reports under the case's folder; extra settings as arguments
flat() {
  env FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT="$work/$1" "${@:2}" \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1
}

source tests/cases/expect.sh

echo "-- as built"
good=$(flat good)
status=$?
echo "$good"
expect "$good" '^FIGURE flat_setup_slack_func_SS_ns [0-9]'
expect "$good" '^FIGURE flat_hold_slack_func_SS_ns [0-9]'
expect "$good" '^FIGURE flat_clock_insertion_top_func_SS_ps [0-9]'
expect "$good" '^FIGURE flat_clock_skew_banks_func_SS_ps [0-9]'
expect "$good" '^FIGURE flat_clock_skew_all_func_SS_ps [0-9]'
expect "$good" '^PASS flat_func_SS'
expect_exit $status 0

echo "-- clock of 800 ps"
mkdir -p "$work/fast"
sed 's/-period 1176 /-period 800 /' constraints/rob_top/func.sdc > "$work/fast/func.sdc"
grep -q -- '-period 800 ' "$work/fast/func.sdc" || echo "func.sdc has no 1176 ps period to shorten"
fast=$(flat fast FLAT_SDC_DIR="$work/fast")
status=$?
echo "$fast"
expect "$fast" '^FIGURE flat_setup_slack_func_SS_ns -'
expect "$fast" '^FAIL flat_func_SS: setup slack -'
expect_exit $status 1

echo "-- bank SPEF without the net of its first register output"
spef=$build/rob_bank/6_final.spef
awk '/^\*D_NET / { block = ""; inside = 1 }
  inside {
    block = block $0 "\n"
    if (!dropped && /^\*I .*:QN O/) { hit = 1 }
    if (/^\*END/) { if (hit) { dropped = 1; hit = 0 } else { printf "%s", block }; inside = 0 }
    next
  }
  { print }' "$spef" > "$work/bank_short.spef"
echo "$(grep -c '^\*D_NET' "$spef") nets in the SPEF, $(grep -c '^\*D_NET' "$work/bank_short.spef") in the copy"
short=$(flat short FLAT_BANK_SPEF="$work/bank_short.spef")
status=$?
echo "$short"
expect "$short" '^FAIL flat_func_SS: 4 loaded nets without parasitics: u_bank0/'
expect_exit $status 1

echo "-- SDC query that matches nothing"
mkdir -p "$work/unmatched"
{ cat constraints/rob_top/func.sdc; echo 'set_load 10 [get_ports retire_valid]'; } > "$work/unmatched/func.sdc"
unmatched=$(flat unmatched FLAT_SDC_DIR="$work/unmatched")
status=$?
echo "$unmatched"
expect "$unmatched" '^FAIL flat_func_SS: 1 SDC queries matched nothing: get_ports retire_valid'
expect_exit $status 1

echo "-- fetch gate outputs without an output delay"
mkdir -p "$work/open_output"
grep -v 'get_ports fe_fetch_gate\]' constraints/rob_top/func.sdc > "$work/open_output/func.sdc"
open_output=$(flat open_output FLAT_SDC_DIR="$work/open_output")
status=$?
echo "$open_output"
expect "$open_output" '^FAIL flat_func_SS: check_setup: Warning: There are 4 unconstrained endpoints'
expect_exit $status 1

echo "-- the clock cut at a bank's root buffer"
mkdir -p "$work/cut"
{ cat constraints/rob_top/func.sdc; echo 'set_disable_timing [get_cells u_bank0/clkbuf_0_clk]'; } > "$work/cut/func.sdc"
cut=$(flat cut FLAT_SDC_DIR="$work/cut")
status=$?
echo "$cut"
expect "$cut" '^FAIL flat_func_SS: no clock reaches u_bank0/'
expect_exit $status 1

echo "-- delivered SDC whose budgets count from a register that is not there"
mkdir -p "$work/no_reference"
sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin [get_pins {no_such_register\/CLK}]/' \
  $build/handoff/rob_top_func.sdc > "$work/no_reference/func.sdc"
grep -q 'no_such_register/CLK' "$work/no_reference/func.sdc" || echo "rob_top_func.sdc names no reference register"
no_reference=$(flat no_reference FLAT_SDC_DIR="$work/no_reference")
status=$?
echo "$no_reference"
expect "$no_reference" '^FAIL flat_func_SS: .*/no_reference/func.sdc: .*not found'
expect_exit $status 1

echo "-- bank netlist with an unknown cell"
sed '0,/ INVx[0-9]*_ASAP7_75t_[LRS]* / s// INVx9_ASAP7_75t_R /' $build/rob_bank/6_final.v > "$work/bank_unknown.v"
unlinked=$(flat unlinked FLAT_BANK_NETLIST="$work/bank_unknown.v")
status=$?
echo "$unlinked"
expect "$unlinked" '^FAIL flat_func_SS: 4 instances without a cell: .*(INVx9_ASAP7_75t_R)'
expect_exit $status 1

echo "-- missing SPEF"
missing=$(flat missing FLAT_BANK_SPEF=$case_dir/missing.spef)
status=$?
echo "$missing"
expect "$missing" '^FAIL flat_func_SS: cannot read tests/cases/flat_timing_bad/missing.spef'
expect_exit $status 1

finish

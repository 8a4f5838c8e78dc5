# Liberty model of rob_top at one corner as write_timing_model gives it, and the flat port
# slacks that the early and late models are fitted to: CORNER=... sta -no_init -exit flow/handoff_model.tcl

set corner $::env(CORNER)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir/checks
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

proc fail {problem} {
  puts "FAIL handoff_model_$::corner: $problem"
  exit 1
}

# The banks go in as their own routed netlists and SPEF, as in flat timing. Their views are
# models themselves (scalar checks, one clock-to-output figure for both sides), and a model
# made on top of them would carry their error into the top's.
set top_netlist $build_dir/rob_top/6_final.v
set top_spef $build_dir/rob_top/6_final.spef
set bank_netlist $build_dir/rob_bank/6_final.v
set bank_spef $build_dir/rob_bank/6_final.spef
set sdc constraints/rob_top/func.sdc
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    lappend libs $lib_dir/asap7sc7p5t_$name
  }
}
lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc {*}$libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $top_netlist
  read_verilog $bank_netlist
  link_design rob_top
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
} message]} {
  fail $message
}

# Functional constraints without the port drivers and budgets. A driving cell would be
# counted into every input arc, and the model sets the budgets aside anyway.
set handle [open $sdc]
set kept {}
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
    lappend kept $line
  }
}
close $handle
set model_sdc $handoff_dir/checks/rob_top_model_func.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
if {[catch {read_sdc $model_sdc} message]} {
  fail "$model_sdc: $message"
}

# write_timing_model gives one clock-to-output table for both sides, so this is only the
# starting point of the early and late models (flow/handoff_model_fit.tcl)
set lib_file $handoff_dir/checks/rob_top_${corner}_raw.lib
write_timing_model -library_name rob_top_$corner -cell_name rob_top $lib_file
puts "Handoff model: $lib_file"

# The same ports timed from a launch and to a capture at 0 ps, without derates, for the
# model's comparison. write_timing_model leaves the derates out too.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
source scripts/port_timing.tcl
set count [write_lines $handoff_dir/checks/rob_top_${corner}_model_reference.txt [port_slacks]]
puts "Handoff model: $count port slacks of the flat database written"
exit 0

# Early and late Liberty models of rob_top at one corner: CORNER=... sta -no_init -exit flow/handoff_model_fit.tcl
#
# write_timing_model keeps one clock-to-output table for both sides, which on the fifteenth
# pass was up to 29 ps short of flat timing for setup and 58 ps long for hold. We time the
# raw model in a bench as the flat reference was timed, and move each arc by its difference
# from flat timing: the late model takes the late clock-to-output delays and the early model
# the early ones, and both take every input check. A timer reads them as the max and min
# libraries of the corner.

source scripts/port_timing.tcl
set corner $::env(CORNER)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set handoff_dir $build_dir/handoff
set raw_lib $handoff_dir/checks/rob_top_${corner}_raw.lib
set reference $handoff_dir/checks/rob_top_${corner}_model_reference.txt
set netlist $handoff_dir/rob_top.v
set sdc constraints/rob_top/func.sdc

proc fail {problem} {
  puts "FAIL handoff_model_fit_$::corner: $problem"
  exit 1
}

foreach file [list $raw_lib $reference $netlist $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set bench $handoff_dir/checks/rob_top_${corner}_model_fit_bench.v
if {[catch {
  write_model_bench $netlist $bench
  read_liberty $raw_lib
  read_verilog $bench
  link_design rob_top_model_bench
  model_conditions $sdc
  set expected [read_port_slacks $reference]
} message]} {
  fail $message
}

# Each arc moves by the slack's difference, model less flat. A late output arc, a setup or a
# hold check grows by it, and an early output arc shrinks by it.
set late_moves {}
set early_moves {}
set fitted 0
foreach line [port_slacks] {
  regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> port side edge slack
  if {![dict exists $expected "$port $side $edge"]} {
    fail "$port $side $edge is timed in the model and not flat"
  }
  set difference [expr {$slack - [dict get $expected "$port $side $edge"]}]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set kind [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
    dict set late_moves "$port $kind $edge" $difference
    dict set early_moves "$port $kind $edge" $difference
  } elseif {$side eq "max"} {
    dict set late_moves "$port rising_edge $edge" $difference
  } else {
    dict set early_moves "$port rising_edge $edge" [expr {-$difference}]
  }
  incr fitted
}
if {!$fitted} {
  fail "no port arc in the raw model"
}

# The raw model with every listed table moved: cell_rise or cell_fall of a clock-to-output
# arc, rise_constraint or fall_constraint of a check
proc write_moved {raw_lib out library moves} {
  set handle [open $raw_lib]
  set lines [split [read $handle] \n]
  close $handle
  set written {}
  set pin ""
  set kind ""
  set edge ""
  set moved 0
  foreach line $lines {
    if {[regexp {^(\s*)library\s*\(\s*"?[^")]+"?\s*\)(.*)$} $line -> indent rest]} {
      lappend written "${indent}library(\"$library\")$rest"
      continue
    }
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> type name]} {
      set pin [expr {$type eq "pin" ? $name : ""}]
      set kind ""
    }
    regexp {timing_type : (\w+);} $line -> kind
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] || [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      set key "$pin $kind $edge"
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set key ""
    }
    if {[info exists key] && $key ne "" && [dict exists $moves $key]
        && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
      set offset [dict get $moves $key]
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}]
      lappend written "${indent}values(\"[join $values {,}]\");"
      set key ""
      incr moved
      continue
    }
    lappend written $line
  }
  if {$moved != [dict size $moves]} {
    error "$out: [dict size $moves] arcs to move, [expr {$moved}] tables found"
  }
  set handle [open $out w]
  puts -nonewline $handle [join $written \n]
  close $handle
  return $moved
}

foreach side {late early} {
  set moves [set ${side}_moves]
  set out $handoff_dir/rob_top_${corner}_$side.lib
  if {[catch {write_moved $raw_lib $out rob_top_${corner}_$side $moves} message]} {
    fail $message
  }
  set largest [tcl::mathfunc::max 0 {*}[lmap value [dict values $moves] {expr {abs($value)}}]]
  puts [format "Handoff model: %s, %d arcs moved, by up to %.1f ps" $out [dict size $moves] $largest]
}
exit 0

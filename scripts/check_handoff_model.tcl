# rob_top's early and late Liberty models against flat timing at one corner: CORNER=... sta -no_init -exit scripts/check_handoff_model.tcl

source scripts/port_timing.tcl
set corner $::env(CORNER)
set name handoff_model_$corner
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set handoff_dir $build_dir/handoff
set late_lib [expr {[info exists ::env(HANDOFF_LIB_LATE)] ? $::env(HANDOFF_LIB_LATE) : "$handoff_dir/rob_top_${corner}_late.lib"}]
set early_lib [expr {[info exists ::env(HANDOFF_LIB_EARLY)] ? $::env(HANDOFF_LIB_EARLY) : "$handoff_dir/rob_top_${corner}_early.lib"}]
set reference $handoff_dir/checks/rob_top_${corner}_model_reference.txt
set netlist $handoff_dir/rob_top.v
set sdc constraints/rob_top/func.sdc
set report [expr {[info exists ::env(HANDOFF_REPORT)] ? $::env(HANDOFF_REPORT) : "$handoff_dir/checks/rob_top_${corner}_model_compare.txt"}]

# Largest difference, model less flat, that any arc may show
set bound 2.0

proc fail {problem} {
  puts "FAIL $::name: $problem"
  exit 1
}

foreach file [list $late_lib $early_lib $reference $netlist $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The late model times setup and the early one hold, as the max and min libraries of the corner
set bench $handoff_dir/checks/rob_top_${corner}_model_bench.v
if {[catch {
  write_model_bench $netlist $bench
  read_liberty -max $late_lib
  read_liberty -min $early_lib
  read_verilog $bench
  link_design rob_top_model_bench
  set load [model_conditions $sdc]
  set expected [read_port_slacks $reference]
} message]} {
  fail "reading the model: $message"
}

set found {}
foreach line [port_slacks] {
  regexp {^(\S+ \S+ \S+) (\S+)$} $line -> key slack
  dict set found $key $slack
}

set kinds {
  {input max} "setup to clk"
  {input min} "hold to clk"
  {output max} "clk to output, late"
  {output min} "clk to output, early"
}
set worst {}
set compared 0
set missing {}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  lassign $key port side edge
  if {![dict exists $expected $key] || ![dict exists $found $key]} {
    lappend missing "$key [expr {[dict exists $expected $key] ? {flat only} : {model only}}]"
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set kind [dict get $kinds [list $direction $side]]
  # The slack moves by the arc's difference, so model minus flat is the arc's error
  set difference [expr {[dict get $found $key] - [dict get $expected $key]}]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference "$port $edge"]
  }
  incr compared
}
if {!$compared} {
  fail "no port arc to compare"
}

set lines [list "rob_top early and late models at $corner against flat timing of the routed top and banks (func, no derates, 0 ps budgets, ideal input edges, $load fF loads)" \
  [format "%-22s %12s  %s" arc "model - flat" "at"]]
foreach kind [dict values $kinds] {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference where
    lappend lines [format "%-22s %9.1f ps  %s" $kind $difference $where]
  } else {
    lappend lines [format "%-22s %12s" $kind none]
  }
}
lappend lines "$compared arcs compared, [llength $missing] in one side only"
foreach entry [lrange $missing 0 9] {
  lappend lines "  $entry"
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $missing]} {
  fail "[llength $missing] port arcs timed on one side only (see $report)"
}
set over {}
dict for {kind entry} $worst {
  if {abs([lindex $entry 0]) > $bound} {
    lappend over [format "%s %.1f ps at %s" $kind {*}$entry]
  }
}
if {[llength $over]} {
  fail "beyond the $bound ps bound: [join $over {; }] (see $report)"
}
puts "PASS $name: $compared port arcs compared, each within $bound ps of flat timing (see $report)"
exit 0

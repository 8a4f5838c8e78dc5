# Delivered SDC against the flow's constraints: LEVEL=... MODE=... sta -no_init -exit scripts/check_handoff_sdc.tcl

# common.tcl sets openroad's thread count, which sta takes from -threads
proc set_thread_count {count} {}
source flow/common.tcl
source scripts/port_timing.tcl

set mode $::env(MODE)
set name handoff_sdc_${level}_$mode
set handoff_dir $build_dir/handoff
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/${level}_$mode.sdc"}]
set reference $handoff_dir/checks/${level}_${mode}_ports.txt
set findings $handoff_dir/checks/${level}_${mode}_check_setup.txt
set report $handoff_dir/checks/${level}_${mode}_sdc_check.txt
set netlist $handoff_dir/$level.v
set corners {SS TT FF}

proc fail {problem} {
  puts "FAIL $::name: $problem"
  exit 1
}

# The top's SPEF is delivered a corner a file; the bank's is read where the flow wrote it
set spefs {}
foreach corner $corners {
  dict set spefs $corner [expr {$level eq "rob_top" ? "$handoff_dir/rob_top_$corner.spef" : "$level_dir/6_final.spef"}]
}
set missing {}
foreach file [list $sdc $reference $findings $netlist {*}[dict values $spefs]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "cannot read [join [lsort -unique $missing] {, }]"
}

# Netlist, libraries and parasitics, no database and no clock arrival helper
if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    read_platform_libs $corner $corner
  }
  read_verilog $netlist
  link_design $level
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
} message]} {
  fail "reading the netlist, libraries and SPEF: $message"
}
if {[catch {read_flow_sdc $sdc} message]} {
  fail $message
}
if {[info commands at_mean_arrival] ne ""} {
  fail "$sdc loaded the clock arrival helper"
}

set handle [open $findings]
set flow_findings [split [string trimright [read $handle] \n] \n]
close $handle
set own_findings [lsort [setup_findings]]
if {$own_findings ne [lsort [lsearch -all -inline -not -exact $flow_findings {}]]} {
  foreach line [lrange $own_findings 0 9] {
    puts "  $line"
  }
  fail "check_setup finds [llength $own_findings] lines, the flow's constraints [llength $flow_findings] (see $findings)"
}
if {[llength $own_findings]} {
  foreach line [lrange $own_findings 0 9] {
    puts "  $line"
  }
  fail "check_setup finds [llength $own_findings] lines: unconstrained endpoints, unclocked registers or loops"
}
if {[catch {report_checks -path_delay min_max -format full_clock_expanded -digits 1 > $report} message]} {
  fail "report_checks: $message"
}

# Every figure of the flow's session, to the ps digit it was written with
set handle [open $reference]
set expected {}
foreach line [split [string trim [read $handle]] \n] {
  if {![regexp {^(\S+ \S+ \S+ \S+) (-?[0-9.]+)$} $line -> key time]} {
    fail "$reference: unparsed line '$line'"
  }
  dict set expected $key $time
}
close $handle
set found {}
foreach line [port_figures] {
  regexp {^(\S+ \S+ \S+ \S+) (\S+)$} $line -> key time
  dict set found $key $time
}

set rows {}
set differences {}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set flow [expr {[dict exists $expected $key] ? [dict get $expected $key] : "none"}]
  set delivered [expr {[dict exists $found $key] ? [dict get $found $key] : "none"}]
  set row [format "%-28s %-3s %-4s %-3s %10s %10s" {*}$key $flow $delivered]
  lappend rows $row
  if {$flow ne $delivered} {
    lappend differences $row
  }
}

set handle [open $report a]
puts $handle "\nPort figures (ps): port, corner, edge, side, flow's constraints on the routed database, delivered SDC"
puts $handle [join $rows \n]
close $handle
set step [expr {max(1, [llength $rows] / 8)}]
puts "Sample of [llength $rows] port figures (ps): port, corner, edge, side, flow, delivered"
for {set index 0} {$index < [llength $rows]} {incr index $step} {
  puts "  [lindex $rows $index]"
}
if {[llength $differences]} {
  foreach row [lrange $differences 0 9] {
    puts "  differs: $row"
  }
  fail "[llength $differences] of [llength $rows] port figures differ from the flow's constraints (all in $report)"
}
puts "PASS $name: [llength $rows] port figures match the flow's constraints, check_setup clean (paths in $report)"
exit 0

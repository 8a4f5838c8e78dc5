# Paths from the flush pin registers into the disp_ready registers of the synthesized top
# (READY_NETLIST), at SS with an ideal clock, no wires and 5% late derate. The ready path
# must not wait on the flush in the pin register, so any such path fails.
source flow/common.tcl

set netlist [expr {[info exists ::env(READY_NETLIST)] ? $::env(READY_NETLIST) : "$level_dir/1_synth.v"}]
set report $reports_dir/ready_path.txt

proc fail {problem} {
  puts "FAIL ready_path: $problem"
  exit 1
}

if {![file readable $netlist]} {
  fail "cannot read $netlist"
}
read_platform SS
read_verilog $netlist
link_design rob_top
create_clock -name clk -period 1176 [get_ports clk]
set_timing_derate -late 1.05

set flush_registers [get_cells -quiet flush_pin_*]
set ready_registers [get_cells -quiet disp_ready*]
if {[llength $flush_registers] == 0 || [llength $ready_registers] != 4} {
  fail "found [llength $flush_registers] flush pin registers and [llength $ready_registers] disp_ready registers"
}

# Worst arrival at disp_ready, from anywhere and from the flush pin registers
set lines [list "Paths into disp_ready of $netlist (SS, ideal clock, no wires)"]
set arrivals {}
foreach {label from} [list all {} flush [list -from $flush_registers]] {
  set paths [find_timing_paths {*}$from -to $ready_registers -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    dict set arrivals $label none
    lappend lines "worst arrival from $label: no path"
    continue
  }
  set path [lindex $paths 0]
  set arrival [format %.0f [expr {[$path data_arrival_time] * 1e12}]]
  dict set arrivals $label $arrival
  lappend lines "worst arrival from $label: $arrival ps, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
file mkdir $reports_dir
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
if {[dict get $arrivals flush] ne "none"} {
  report_checks -from $flush_registers -to $ready_registers -path_delay max -fields {fanout} \
    -digits 0 >> $report
}
puts [join [lrange $lines 0 2] \n]
puts "FIGURE ready_arrival_ps [dict get $arrivals all]"
if {[dict get $arrivals all] eq "none"} {
  fail "no path into disp_ready"
}
if {[dict get $arrivals flush] ne "none"} {
  fail "disp_ready is reached from the flush pin registers ([dict get $arrivals flush] ps), see $report"
}
puts "PASS ready_path"

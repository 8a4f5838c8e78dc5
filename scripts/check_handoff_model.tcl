# rob_top's Liberty model against flat timing at one corner: CORNER=... sta -no_init -exit scripts/check_handoff_model.tcl

source scripts/port_timing.tcl
set corner $::env(CORNER)
set name handoff_model_$corner
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set handoff_dir $build_dir/handoff
set lib_file [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$handoff_dir/rob_top_$corner.lib"}]
set reference $handoff_dir/checks/rob_top_${corner}_model_reference.txt
set netlist $handoff_dir/rob_top.v
set sdc constraints/rob_top/func.sdc
set report $handoff_dir/checks/rob_top_${corner}_model_compare.txt

proc fail {problem} {
  puts "FAIL $::name: $problem"
  exit 1
}

foreach file [list $lib_file $reference $netlist $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Clock period and output load as the reference session had them
set handle [open $sdc]
set text [read $handle]
close $handle
if {![regexp {create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]} $text -> clock period clock_port]
    || ![regexp {\nset_load (\S+) \[all_outputs\]} $text -> load]} {
  fail "$sdc: no create_clock or set_load line as expected"
}

# A test bench module with the top's ports around the model
set handle [open $netlist]
set header ""
set declarations {}
while {[gets $handle line] >= 0} {
  if {$header eq "" && ![string match "module rob_top *" $line]} {
    continue
  }
  if {![string match "*);*" $header]} {
    append header $line
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s.*;$} $line]} {
    lappend declarations [string trim $line]
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $handle
if {![regexp {^module rob_top \(([^;]*)\);} $header -> port_list]} {
  fail "$netlist: no module rob_top header"
}
set ports [lmap port [split $port_list ,] {string trim $port}]
if {![llength $declarations] || [llength $declarations] != [llength $ports]} {
  fail "$netlist: [llength $ports] ports and [llength $declarations] declarations"
}
set bench $handoff_dir/checks/rob_top_model_bench.v
set handle [open $bench w]
puts $handle "module rob_top_model_bench ([join $ports {, }]);"
foreach declaration $declarations {
  puts $handle "  $declaration"
}
puts $handle "  rob_top u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $handle "endmodule"
close $handle

if {[catch {
  read_liberty $lib_file
  read_verilog $bench
  link_design rob_top_model_bench
} message]} {
  fail "reading the model: $message"
}
if {[get_name [[sta::find_instance u_model] cell]] ne "rob_top" || [[sta::find_instance u_model] liberty_cell] eq "NULL"} {
  fail "u_model is not the model's rob_top cell"
}

# With an ideal clock OpenSTA takes the model's clock tree delay out of its arcs, as before
# a tree is built. The routed top's tree is in every arc, so the clock is propagated.
create_clock -name $clock -period $period [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_load $load [all_outputs]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]

# Flat slacks and the model's, by kind of arc, in ps
set handle [open $reference]
set expected {}
foreach line [split [string trim [read $handle]] \n] {
  if {![regexp {^(\S+ \S+ \S+) (-?[0-9.]+)$} $line -> key slack]} {
    fail "$reference: unparsed line '$line'"
  }
  dict set expected $key $slack
}
close $handle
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

set lines [list "rob_top model at $corner against flat timing of the routed top and banks (func, no derates, 0 ps budgets, ideal input edges, $load fF loads)" \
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
puts "PASS $name: $compared port arcs compared (see $report)"
exit 0

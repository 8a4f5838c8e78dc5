# The bank's views for the top: one corner a session (CORNER = SS, TT or FF), the LEF with SS
source flow/common.tcl
set corner $::env(CORNER)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "5_dplace.odb"}]
set out_dir $level_dir/abstract
file mkdir $out_dir

read_platform $corner
read_checkpoint $source

# The views carry no port driver and no port budget. A driving cell would be counted into
# every arc, and write_timing_model sets the port delays aside anyway.
set left_out {set_driving_cell set_input_delay set_output_delay}
foreach command $left_out {
  rename ::$command ::flow_raw_$command
  proc ::$command {args} {}
}
# The SDC's macro derates for this corner
set ::env(SIGNOFF_CORNER) $corner
read_flow_sdc
foreach command $left_out {
  rename ::$command {}
  rename ::flow_raw_$command ::$command
}
puts "Abstract: [join $left_out {, }] left out"
set_flow_parasitics

if {[file exists $level_dir/6_final.spef] && [string match 6_final* $source]} {
  read_spef $level_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# A database with its clock tree gives the tree's insertion delay
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The tree's mean insertion delay, which the top's clock balance counts at each bank pin
set handle [open $out_dir/${level}_$corner.latency w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle

set lib_file $out_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file

# Input checks as tables over the clock and data transitions, with the SDC's derates.
# write_timing_model gives each check one value, at sharp edges and without derates, which
# hid from the top a slow edge at a bank pin and the bank's own 5%. We read each margin back
# from the input's slack against a launch at 0 ps instead. At zero transitions and without
# derates this gives exactly write_timing_model's figures. Points past the cells' 320 ps
# limit let a violating pin be timed as the flat netlist times it.
set clock_transitions {10 20 40}
set data_transitions {10 40 80 160 320 640 1280}
set transition_limit 320
set clock_port [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk $data_inputs
set margins {}
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_port
  set row {}
  foreach data_transition $data_transitions {
    set_input_transition $data_transition $data_inputs
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set setup_slack [get_property $port slack_max_$edge]
        set hold_slack [get_property $port slack_min_$edge]
        if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
          dict lappend row "[get_full_name $port] setup_$edge" [format %.5f [expr {$period - $setup_slack}]]
        }
        if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
          dict lappend row "[get_full_name $port] hold_$edge" [format %.5f [expr {-$hold_slack}]]
        }
      }
    }
  }
  dict for {key values} $row {
    dict lappend margins $key "\"[join $values {, }]\""
  }
}

# Clock-to-output arcs. write_timing_model gives them without derates, and the top derates
# the view by its own 5%, which covers the cells and nets but not the payload macros' own
# derate on the read path. Each output's arcs are moved by the difference, so that the top's
# late derate brings them to the bank's own late arrival. The early side stays 5% under the
# late one, which for read_payload is later than the macros' early derate gives; flat timing
# holds hold across both levels.
set top_late_derate 1.05
set_input_transition 0 $clock_port
set_input_transition 0 $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set late_arrivals {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set slack [get_property $port slack_max_$edge]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set late_arrivals "[get_full_name $port] $edge" [expr {$period - $slack}]
    }
  }
}
unset_timing_derate
set arc_offsets {}
dict for {key late} $late_arrivals {
  lassign $key name edge
  set slack [get_property [get_ports $name] slack_max_$edge]
  dict set arc_offsets $key [expr {$late / $top_late_derate - ($period - $slack)}]
}
set largest [tcl::mathfunc::max 0 {*}[dict values $arc_offsets]]
puts [format "Abstract: %d output arcs moved, by up to %.1f ps" [dict size $arc_offsets] $largest]

# Scalar checks become tables, and every input pin takes the cells' transition limit,
# which the top's repair and sign-off then hold
set handle [open $lib_file]
set lines [split [read $handle] \n]
close $handle
set written {}
set pin ""
set check ""
set pending ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend written "  lu_table_template(input_transitions) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $clock_transitions {, }]\");" \
      "    index_2(\"[join $data_transitions {, }]\");" "  \}"
  }
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
    set pin [expr {$kind eq "pin" ? $name : ""}]
    set check ""
  }
  regexp {timing_type : (setup|hold)_rising;} $line -> check
  if {[regexp {timing_type : rising_edge;} $line]} {
    set check arc
  }
  if {$check eq "arc" && [regexp {^(\s*)cell_(rise|fall)\(} $line -> indent edge]} {
    set arc_edge $edge
  }
  if {$check eq "arc" && [info exists arc_edge] && [dict exists $arc_offsets "$pin $arc_edge"]
      && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
    set offset [dict get $arc_offsets "$pin $arc_edge"]
    set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}]
    lappend written "${indent}values(\"[join $moved {,}]\");"
    unset arc_edge
    continue
  }
  if {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    unset -nocomplain arc_edge
  }
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend written $line "${indent}max_transition : $transition_limit;"
    continue
  }
  if {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]
      && [dict exists $margins "$pin ${check}_$edge"]} {
    lappend written "${indent}${edge}_constraint(input_transitions) \{" \
      "$indent  index_1(\"[join $clock_transitions {, }]\");" \
      "$indent  index_2(\"[join $data_transitions {, }]\");"
    set pending [join [dict get $margins "$pin ${check}_$edge"] ", \\\n$indent         "]
    incr replaced
    continue
  }
  if {$pending ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    lappend written "${indent}values($pending);"
    set pending ""
    continue
  }
  lappend written $line
}
set handle [open $lib_file w]
puts -nonewline $handle [join $written \n]
close $handle
puts "Abstract: $replaced input checks tabulated"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

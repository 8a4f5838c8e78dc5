# Port figures of a timed session, for comparing two sessions that read the same netlist

# Clocked arrival at each input and required time at each output, in ps, one line a figure:
# port, corner, edge, side, time. Where tags differ (launch registers at an output), the
# tightest figure counts.
proc port_figures {} {
  sta::find_requireds
  set figures {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> corner clock] || $clock eq "unclocked"} {
            continue
          }
          set time [expr {($input ? [$path arrival] : [$path required]) * 1e12}]
          set key [list $name $corner $edge $side]
          if {[dict exists $figures $key]} {
            set other [dict get $figures $key]
            set late [expr {$input == ($side eq "max")}]
            set time [expr {$late ? max($time, $other) : min($time, $other)}]
          }
          dict set figures $key $time
        }
        $paths finish
      }
    }
  }
  set lines {}
  dict for {key time} $figures {
    lappend lines [format "%s %.3f" [join $key] $time]
  }
  return [lsort $lines]
}

# Worst slack at each port by side and edge, in ps. A port without a timed path, or held by
# case analysis, is left out.
proc port_slacks {} {
  set lines {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          lappend lines [format "%s %s %s %.3f" [get_full_name $port] $side $edge $slack]
        }
      }
    }
  }
  return [lsort $lines]
}

# check_setup's findings, one line each
proc setup_findings {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [string trim [sta::redirect_string_end]]
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

proc write_lines {file lines} {
  if {![llength $lines]} {
    error "no timed port to write to $file"
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  return [llength $lines]
}

# A bench module with rob_top's ports around one instance of its model, made from the header of
# the top's netlist
proc write_model_bench {netlist bench} {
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
    error "$netlist: no module rob_top header"
  }
  set ports [lmap port [split $port_list ,] {string trim $port}]
  if {![llength $declarations] || [llength $declarations] != [llength $ports]} {
    error "$netlist: [llength $ports] ports and [llength $declarations] declarations"
  }
  set handle [open $bench w]
  puts $handle "module rob_top_model_bench ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $handle "  $declaration"
  }
  puts $handle "  rob_top u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $handle "endmodule"
  close $handle
}

# The model's session as the flat reference had it: the clock period and output load of the
# top's func SDC, a propagated clock and 0 ps port delays. With an ideal clock OpenSTA takes
# the model's clock tree delay out of its arcs, as before a tree is built, and the routed
# top's tree is in every arc. Returns the load.
proc model_conditions {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regexp {create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]} $text -> clock period clock_port]
      || ![regexp {\nset_load (\S+) \[all_outputs\]} $text -> load]} {
    error "$sdc: no create_clock or set_load line as expected"
  }
  if {[get_name [[sta::find_instance u_model] cell]] ne "rob_top" || [[sta::find_instance u_model] liberty_cell] eq "NULL"} {
    error "u_model is not the model's rob_top cell"
  }
  create_clock -name $clock -period $period [get_ports $clock_port]
  set_propagated_clock [all_clocks]
  set_load $load [all_outputs]
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]
  return $load
}

# Port slacks from a file of port_slacks lines, as a dict keyed by port, side and edge
proc read_port_slacks {file} {
  set handle [open $file]
  set slacks {}
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\S+ \S+ \S+) (-?[0-9.]+)$} $line -> key slack]} {
      close $handle
      error "$file: unparsed line '$line'"
    }
    dict set slacks $key $slack
  }
  close $handle
  return $slacks
}

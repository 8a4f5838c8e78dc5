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

# Worst setup and hold slack of each interface's ports on the top's final database, one corner
# a session (PORT_DB, PORT_SPEF, PORT_CORNER, PORT_MODE func or shift)
source flow/common.tcl
source flow/rob_top/settings.tcl

set mode [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : "func"}]
set corners [list $::env(PORT_CORNER)]
set repair_corners $corners
read_platform_corners
read_db $::env(PORT_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(PORT_SPEF)
}
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $::env(PORT_CORNER)
read_flow_sdc constraints/rob_top/$mode.sdc
foreach corner $corners {
  read_spef -corner $corner $::env(PORT_SPEF)
}

# Interfaces by port prefix, as in the pin table
set interfaces {
  rename   {disp_ ret_}
  issue    {iq_}
  execute  {cmp_ flush_}
  front    {fe_}
  config   {cfg_ rst_n}
  scan     {scan_}
}

proc worst {ports side} {
  set worst ""
  foreach port $ports {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

set lines {}
set missing 0
foreach {name prefixes} $interfaces {
  foreach direction {input output} {
    set ports {}
    foreach prefix $prefixes {
      foreach port [get_ports -quiet ${prefix}*] {
        if {[get_property $port direction] eq $direction && [get_full_name $port] ni {clk scan_en}} {
          lappend ports $port
        }
      }
    }
    if {![llength $ports]} {
      continue
    }
    set row [format "%-8s %-6s %4d" $name $direction [llength $ports]]
    foreach corner $corners {
      foreach side {max min} {
        set slack [worst $ports $side]
        if {$slack eq ""} {
          append row "      none"
          incr missing
        } else {
          append row [format " %9.1f" $slack]
        }
      }
    }
    lappend lines $row
  }
}

set header [format "%-8s %-6s %4s" interface side ports]
foreach corner $corners {
  append header [format " %9s %9s" "$corner setup" "$corner hold"]
}
puts "Port margins, mode $mode, worst slack in ps on $::env(PORT_DB)"
puts $header
puts [join $lines \n]
if {$missing} {
  error "port margins: $missing figures found no timed path"
}

# Balance of gated and free registers, sourced by cts.tcl once the tree is built and propagated.
# The tree builder gives the free registers and the clock gates trees of their own and evens
# them out with a chain of delay buffers, coarsely: in the bank the free registers came 40 ps
# after the gated ones, at the top the registers behind the wide gates 125 ps after the free
# ones. Every port and scan path across the two sides then needs hold buffers. Two steps:
# delay buffers come off the free registers' chain while those registers are late, and each
# gate's clock pin moves up its own path to the tree net whose arrival makes up for the gate
# and its subtree.

proc clock_pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock gates: no pin $name"
  }
  get_property $pin arrival_max_rise
}

# Clock pins fed by a net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_pin_arrival $iterm]}]
  }
  expr {$total / [llength $iterms]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc clock_gate_insts {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Clock pins of the registers behind the gates, and of the free registers (no gate, no macro)
proc register_sides {gates} {
  set gated {}
  set gated_names [dict create]
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [clock_sinks $net] {
      lappend gated $iterm
      dict set gated_names [$iterm getId] 1
    }
  }
  set free {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [dict exists $gated_names [$iterm getId]]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend free $iterm
    }
  }
  return [list $gated $free]
}

# Inputs of the tree's buffers on the way up from a pin's net, nearest first
proc tree_path {iterm} {
  set inputs {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend inputs $input
  }
  return $inputs
}

# Removes a buffer from a chain, its loads going to its input net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay buffers with a single load on the way from the clock port to a free register
proc free_chain {free_iterm} {
  set chain {}
  set net [$free_iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {[string match delaybuf* [$inst getName]] && [llength [$net getITerms]] == 2} {
      lappend chain $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc balance_clock_gates {} {
  set gates [clock_gate_insts]
  lassign [register_sides $gates] gated free
  if {![llength $free] || ![llength $gated]} {
    puts "Clock gates: [llength $gates] gates, nothing to balance"
    return
  }

  # Free registers late: shorten their chain while that brings the two means closer
  set removed 0
  while {1} {
    set free_mean [mean_arrival $free]
    set gated_mean [mean_arrival $gated]
    puts [format "Clock gates: free registers at %.1f ps, gated at %.1f ps" $free_mean $gated_mean]
    set chain [free_chain [lindex $free 0]]
    if {$free_mean - $gated_mean < 15.0 || ![llength $chain]} {
      break
    }
    bypass_buffer [lindex $chain 0]
    incr removed
  }
  puts "Clock gates: $removed delay buffers taken off the free registers' chain"

  # Each gate up its own path, to the net whose arrival best fits the free registers
  set target [mean_arrival $free]
  set moved 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [clock_sinks $net]
    if {![llength $sinks]} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set gate_arrival [clock_pin_arrival $clock_iterm]
    set wanted [expr {$target - ([mean_arrival $sinks] - $gate_arrival)}]
    set best [$clock_iterm getNet]
    set best_error [expr {abs($gate_arrival - $wanted)}]
    foreach input [tree_path $clock_iterm] {
      set error [expr {abs([clock_pin_arrival $input] - $wanted)}]
      if {$error < $best_error} {
        set best [$input getNet]
        set best_error $error
      }
    }
    if {$best ne [$clock_iterm getNet]} {
      $clock_iterm disconnect
      $clock_iterm connect $best
      incr moved
    }
  }
  lassign [register_sides $gates] gated free
  puts [format "Clock gates: %d gates moved up the tree; free registers at %.1f ps, gated at %.1f ps" \
    $moved [mean_arrival $free] [mean_arrival $gated]]
}

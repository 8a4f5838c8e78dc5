# Netlist and scan lists of a placed level for scripts/scan_shift.py, which sets SCAN_DB, SCAN_OUT
# and SCAN_CONES
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    lappend flops "[string map {"\\" ""} [$inst getName]] $master"
  }
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return 1
    }
  }
  return 0
}

proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [has_loads $net]} {
        return 0
      }
    }
  }
  return 1
}

# Only the shift cones stay. The flops' D, the clock gates' ENA and the banks' functional
# inputs are cut, and every cell left without a load is removed. With scan_en high none of
# them is used, and a flop or gate that does not see scan_en then loads X, so the check only
# gets stricter.
if {$::env(SCAN_CONES)} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      [$inst findITerm D] disconnect
    } elseif {[regexp {^ICG} $master]} {
      [$inst findITerm ENA] disconnect
    } elseif {$master eq "rob_bank"} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![regexp {^(clk|scan_en|scan_in\[\d+\])$} $pin]} {
          $iterm disconnect
        }
      }
    }
  }

  set pending [lmap inst [$block getInsts] {$inst getName}]
  set removed 0
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [regexp {^(SDFH|rob_bank$)} [[$inst getMaster] getName]]} {
        continue
      }
      if {![is_dead $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              lappend next [[$driver getInst] getName]
            }
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    set pending [lsort -unique $next]
  }
  puts "Shift cones: $removed cells removed, [llength [$block getInsts]] left"
}

write_verilog $out.v

# Masters in use, and whether they have signal pins
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set masters $name $signals
  }
}

set handle [open $out.cells w]
dict for {name signals} $masters {
  puts $handle "$name $signals"
}
close $handle

set handle [open $out.flops w]
puts $handle [join $flops "\n"]
close $handle

set handle [open $out.ports w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle "[$bterm getName] [$bterm getIoType]"
}
close $handle

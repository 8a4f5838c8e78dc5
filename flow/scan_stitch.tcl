# Stitch the scan flops into balanced chains by location, after global placement.
# A chain is the level's own when its scan_out bit is tied in the RTL; other bits pass through.
# Each link runs from QN to the next SI, so the shift data is inverted at every flop (see the
# columns of the chain report).

set block [ord::get_db_block]
set band_height [expr {round(1.08 * [$block getDbUnitsPerMicron])}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Tied, directly or through buffers
proc is_tied {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^TIE(HI|LO)} [$master getName]]} {
      return 1
    }
    if {![regexp {^BUFx} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 1
    }
  }
}

# Buffers and ties left without loads
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [net_loads $net] == 0} {
    set driver [net_driver $net]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(TIE(HI|LO)|BUFx)} $name]} {
        return
      }
      if {[regexp {^BUFx} $name]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of rows, downward or upward
proc serpentine {flops band_height downward} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set band [expr {$y / $band_height}]
    if {$downward} {
      set band [expr {-$band}]
    }
    set across [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $across $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Own chains
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [is_tied $net]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  error "scan stitch: no scan_out bit is tied, so the level has no chain of its own"
}
foreach index $chains {
  set net [port_net "scan_in\[$index\]"]
  if {[llength [$net getITerms]]} {
    error "scan stitch: scan_in\[$index\] already has loads"
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    lappend flops [list {*}[center $inst] $inst]
  }
}

# Balanced stripes from west to east, each down its west half and up its east half
set count [llength $flops]
set chain_count [llength $chains]
set flops [lsort -integer -index 0 $flops]
set report [open $reports_dir/scan_chains.txt w]
puts $report "# chain position instance load_invert unload_invert"
puts $report "# A bit shifted in at scan_in reaches position p inverted p times (load_invert), and the"
puts $report "# register at position p reaches scan_out inverted length - p times (unload_invert)."
puts $report "# Instance names are the netlist's, without the database's escapes."
set start 0
foreach index $chains number [lsearch -all $chains *] {
  set size [expr {$count / $chain_count + ($number < $count % $chain_count ? 1 : 0)}]
  set stripe [lsort -integer -index 0 [lrange $flops $start [expr {$start + $size - 1}]]]
  incr start $size
  set half [expr {($size + 1) / 2}]
  set west [lmap entry [lrange $stripe 0 [expr {$half - 1}]] {lindex $entry 2}]
  set east [lmap entry [lrange $stripe $half end] {lindex $entry 2}]
  set chain [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]

  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_q"]
      $output connect $previous
    }
    set name [string map {"\\" ""} [$flop getName]]
    puts $report "$index $position $name [expr {$position % 2}] [expr {($size - $position) % 2}]"
    incr position
  }

  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    remove_dead_drivers $tied
  }
  $out connect $previous
  puts "Scan chain $index: $size flops"
}
close $report

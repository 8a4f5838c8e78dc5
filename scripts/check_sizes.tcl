# Size figures of a finished level: LEVEL=rob_bank|rob_top openroad -no_init -exit scripts/check_sizes.tcl

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
proc setting_or {name fallback} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $fallback}
}
set db_file [setting_or SIZES_DB $build_dir/$level/6_final.odb]
set floorplan_file [setting_or SIZES_FLOORPLAN_DB $build_dir/$level/2_floorplan.odb]
set settings_file [setting_or SIZES_SETTINGS flow/$level/settings.tcl]

# The plan's limits
set slvt_max_pct 28.0
set utilization_start_pct 54.0
# The bank's core is rounded up to whole sites and row pairs, which takes up to 0.5 points
# off the utilization it was sized for
set utilization_start_tolerance 0.5
set channel_max_um 12.0

set passed 0
set failed 0
proc report {name problems detail} {
  if {[llength $problems]} {
    set shown [join [lrange $problems 0 4] "; "]
    if {[llength $problems] > 5} {
      append shown "; and [expr {[llength $problems] - 5}] more"
    }
    puts "FAIL $name: $shown"
    incr ::failed
  } else {
    puts "PASS $name: $detail"
    incr ::passed
  }
}
proc figure {name value} {
  puts "FIGURE $name $value"
}
proc finish {} {
  puts "check_sizes $::level: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# Inputs
set problems {}
set files [list $db_file]
if {$level eq "rob_bank"} {
  lappend files $floorplan_file
} elseif {$level eq "rob_top"} {
  lappend files $settings_file
} else {
  lappend problems "LEVEL '$level' is not rob_bank or rob_top"
}
foreach file $files {
  if {![file readable $file]} {
    lappend problems "cannot read $file"
  }
}
if {![llength $problems] && $level eq "rob_top" && [catch {source $settings_file} message]} {
  lappend problems "$settings_file: $message"
}
if {![llength $problems] && [catch {read_db $db_file} message]} {
  lappend problems "$db_file: $message"
}
report inputs $problems [join $files ", "]
if {[llength $problems]} {
  finish
}

proc um2 {block value} {
  expr {$value / pow([$block getDbUnitsPerMicron], 2)}
}

# Logic cells by threshold flavour, and the macros. Taps, fill and decaps are left out,
# since they carry no logic and the fill takes the flavour of its neighbours.
proc cell_census {block} {
  set census [dict create cells 0 area 0.0 slvt_cells 0 slvt_area 0.0 macro_area 0.0 unknown {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 $block [expr {double([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} {
      dict set census macro_area [expr {[dict get $census macro_area] + $area}]
      continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict lappend census unknown [$master getName]
      continue
    }
    dict incr census cells
    dict set census area [expr {[dict get $census area] + $area}]
    if {$flavour eq "SL"} {
      dict incr census slvt_cells
      dict set census slvt_area [expr {[dict get $census slvt_area] + $area}]
    }
  }
  return $census
}

# Cells and macros over the core
proc utilization_pct {block census} {
  set core [$block getCoreArea]
  set core_area [um2 $block [expr {double([$core dx]) * [$core dy]}]]
  expr {100.0 * ([dict get $census area] + [dict get $census macro_area]) / $core_area}
}

set block [ord::get_db_block]
set census [cell_census $block]

# SLVT share of the logic cells
set problems {}
set cells [dict get $census cells]
set slvt_pct [expr {$cells ? 100.0 * [dict get $census slvt_cells] / $cells : 0.0}]
set slvt_area_pct [expr {$cells ? 100.0 * [dict get $census slvt_area] / [dict get $census area] : 0.0}]
figure cells_$level $cells
figure slvt_cells_$level [dict get $census slvt_cells]
figure slvt_pct_$level [format %.2f $slvt_pct]
figure slvt_area_pct_$level [format %.2f $slvt_area_pct]
if {!$cells} {
  lappend problems "no logic cells in $db_file"
}
foreach master [lsort -unique [dict get $census unknown]] {
  lappend problems "$master has no threshold flavour"
}
if {$slvt_pct > $slvt_max_pct} {
  lappend problems [format "%.2f%% of the cells are SLVT, more than %.0f%%" $slvt_pct $slvt_max_pct]
}
report slvt_$level $problems [format "%d of %d cells (%.2f%%, %.2f%% of the cell area), at most %.0f%%" \
  [dict get $census slvt_cells] $cells $slvt_pct $slvt_area_pct $slvt_max_pct]

# Placed cells by kind. The flow names the cells that it adds: clock tree buffers and
# gate copies (clkbuf, delaybuf and the clock nets' drivers), hold buffers (hold), and
# the buffers of placement, timing and slew repair. The rest came from synthesis.
set kinds [dict create logic 0 registers 0 clock 0 hold 0 repair 0 taps_ties 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}
      || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {[regexp {^(TAPCELL|TIEHI|TIELO)} [$master getName]]} {
    dict incr kinds taps_ties
  } elseif {$output ne "" && [$output getSigType] eq "CLOCK"} {
    dict incr kinds clock
  } elseif {[regexp {^hold\d+$} $name]} {
    dict incr kinds hold
  } elseif {[$master isSequential]} {
    dict incr kinds registers
  } elseif {[regexp {^(place|wire|rebuffer|split|input|output|fanout_tree|max_cap|max_length|clone|gate_clone)} $name]} {
    dict incr kinds repair
  } else {
    dict incr kinds logic
  }
}
set placed 0
dict for {kind count} $kinds {
  figure placed_${kind}_$level $count
  incr placed $count
}
figure placed_cells_$level $placed
report placed_$level {} [join [lmap {kind count} $kinds {format "%s %d" [string map {_ " and "} $kind] $count}] ", "]

# Bank utilization at the floorplan and at the end
if {$level eq "rob_bank"} {
  set end_pct [utilization_pct $block $census]
  figure bank_utilization_end_pct [format %.2f $end_pct]

  set problems {}
  set start_pct ""
  if {[catch {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set start_pct [utilization_pct $floorplan_block [cell_census $floorplan_block]]
  } message]} {
    lappend problems "$floorplan_file: $message"
  } else {
    figure bank_utilization_start_pct [format %.2f $start_pct]
    if {abs($start_pct - $utilization_start_pct) > $utilization_start_tolerance} {
      lappend problems [format "%.2f%% at the floorplan, the plan starts at %.0f%% (within %.1f points)" \
        $start_pct $utilization_start_pct $utilization_start_tolerance]
    }
  }
  set detail [expr {$start_pct eq "" ? "" : [format "%.2f%% at the floorplan (%s), %.2f%% at the end" \
    $start_pct $floorplan_file $end_pct]}]
  report bank_utilization_start $problems $detail
}

if {$level ne "rob_top"} {
  finish
}

# Channels between the four banks
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan_bank_master} {
    lappend banks $inst
  }
}
set problems {}
set widths {}
if {[llength $banks] != 4} {
  lappend problems "[llength $banks] $floorplan_bank_master instances, not 4"
}
foreach a $banks {
  set box_a [$a getBBox]
  foreach b $banks {
    set box_b [$b getBBox]
    set beside [expr {[$box_b yMin] < [$box_a yMax] && [$box_a yMin] < [$box_b yMax]}]
    set above [expr {[$box_b xMin] < [$box_a xMax] && [$box_a xMin] < [$box_b xMax]}]
    if {$a eq $b} {
      continue
    } elseif {$beside && $above} {
      lappend problems "[$a getName] overlaps [$b getName]"
    } elseif {$beside && [$box_b xMin] >= [$box_a xMax]} {
      lappend widths [expr {double([$box_b xMin] - [$box_a xMax]) / $dbu}]
    } elseif {$above && [$box_b yMin] >= [$box_a yMax]} {
      lappend widths [expr {double([$box_b yMin] - [$box_a yMax]) / $dbu}]
    }
  }
}
if {[llength $banks] == 4 && [llength $widths] != 4} {
  lappend problems "the banks are not a 2x2 cluster ([llength $widths] neighbouring pairs)"
}
if {[llength $widths]} {
  set widest [tcl::mathfunc::max {*}$widths]
  figure channel_width_max_um [format %.3f $widest]
  figure channel_width_min_um [format %.3f [tcl::mathfunc::min {*}$widths]]
  if {$widest > $channel_max_um + 1e-6} {
    lappend problems [format "a channel is %.3f um wide, more than %.0f um" $widest $channel_max_um]
  }
}
report channels $problems "[lsort -unique -real [lmap width $widths {format %.3f $width}]] um, at most $channel_max_um"

# Notch keep-out. The notch runs from its inner corner to the die's north and east edges,
# so a shape is in it exactly when its top edge and its east edge are both past the corner.
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
set problems {}
set notch_x ""
if {[llength $banks] == 4} {
  set cluster_x 0
  set cluster_y 0
  foreach bank $banks {
    set cluster_x [expr {max($cluster_x, [[$bank getBBox] xMax])}]
    set cluster_y [expr {max($cluster_y, [[$bank getBBox] yMax])}]
  }
  set notch_x [expr {round([snap_up [expr {double($cluster_x) / $dbu + $floorplan_junction}] $floorplan_grid_x] * $dbu)}]
  set notch_y [expr {round([snap_up [expr {double($cluster_y) / $dbu + $floorplan_junction}] $floorplan_grid_y] * $dbu)}]
} else {
  lappend problems "no bank cluster to place the notch by"
}
proc in_notch {x_max y_max} {
  expr {$x_max > $::notch_x && $y_max > $::notch_y}
}

set shapes 0
if {$notch_x ne ""} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMax] [$box yMax]]} {
      lappend problems "row [$row getName]"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [in_notch [$box xMax] [$box yMax]]} {
      lappend problems "instance [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[in_notch [$box xMax] [$box yMax]]} {
          lappend problems "pin [$bterm getName]"
        }
      }
    }
  }

  # Supply straps and vias
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shapes
        if {[in_notch [$box xMax] [$box yMax]]} {
          lappend problems "[$net getName] strap at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
        }
      }
    }
  }

  # Signal wires, shape by shape: a segment reaches past each end point by its half width
  # (or its extension), a via by its box and a patch by its offsets from the last point.
  # A junction is followed by its own point.
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set reach 0
    set rule_width 0
    set x 0
    set y 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set hit 0
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set rule_width 0
        set reach [expr {[[$decoder getLayer] getWidth] / 2}]
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set rule_width [[$decoder getRule] getWidth]
        set reach [expr {max($reach, $rule_width / 2)}]
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        incr shapes
        set hit [in_notch [expr {$x + $reach}] [expr {$y + $reach}]]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        incr shapes
        set hit [in_notch [expr {$x + max($reach, $extension)}] [expr {$y + max($reach, $extension)}]]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set box [$via getBBox]
        incr shapes
        set hit [in_notch [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        set reach [expr {max([[$decoder getLayer] getWidth], $rule_width) / 2}]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        # getRect returns nothing to Tcl, so the offsets come from the wire's own data
        set index [$decoder getJunctionId]
        incr shapes
        set hit [in_notch [expr {$x + [$wire getData [expr {$index + 2}]]}] \
          [expr {$y + [$wire getData [expr {$index + 3}]]}]]
      }
      if {$hit} {
        lappend problems "net [$net getName] wired at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        break
      }
    }
  }
  figure notch_intrusions [llength $problems]
}
set detail [expr {$notch_x eq "" ? "" : [format "%.3f %.3f um to the die's corner, %d wire shapes clear" \
  [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] $shapes]}]
report notch $problems $detail

finish

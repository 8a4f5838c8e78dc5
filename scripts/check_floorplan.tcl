# Floorplan and scan check of a placed level: openroad -no_init -exit scripts/check_floorplan.tcl
# LEVEL (rob_bank or rob_top), and optionally TOP_VARIANT, BUILD_DIR, CHECK_DB, CHECK_SETTINGS,
# CHECK_SCAN_REPORT. One line per check; exits 1 on any miss or on any input it cannot read.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
proc setting_or {name fallback} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $fallback}
}
set variant [setting_or TOP_VARIANT ""]
set level_dir $build_dir/$level[expr {$variant ne "" ? "_$variant" : ""}]
set db_file [setting_or CHECK_DB $level_dir/5_dplace.odb]
set settings_file [setting_or CHECK_SETTINGS flow/$level/settings.tcl]
set scan_report [setting_or CHECK_SCAN_REPORT $level_dir/reports/scan_chains.txt]

# The plan's targets
set targets [dict create \
  rob_bank [dict create utilization_start 0.54 layers {M1 M5} scan_chains 4 pin_edge north] \
  rob_top [dict create channel_max 12.0 layers {M1 M7} bank_layers {M1 M5} scan_chains 4 \
    strip_fraction 0.10 bank_orients {R0 MY} list_orients {R0 MY} utilization_max 0.60]]

set passed 0
set failed 0
proc report {name problems detail} {
  if {[llength $problems]} {
    set shown [join [lrange $problems 0 2] "; "]
    if {[llength $problems] > 3} {
      append shown "; and [expr {[llength $problems] - 3}] more"
    }
    puts "FAIL $name: $shown"
    incr ::failed
  } else {
    puts "PASS $name: $detail"
    incr ::passed
  }
}
proc finish {} {
  puts "check_floorplan $::level[expr {$::variant ne "" ? " $::variant" : ""}]: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# One check's body runs at the global level and fills problems and detail; a body that
# stops on an error (a missing setting, an unreadable object) fails its check
proc check {name body} {
  set ::problems {}
  set ::detail ""
  if {[catch {uplevel #0 $body} message]} {
    report $name [list "could not run: $message"] ""
  } else {
    report $name $::problems $::detail
  }
}

# Inputs
set problems {}
if {![dict exists $targets $level]} {
  lappend problems "LEVEL '$level' is not rob_bank or rob_top"
}
foreach file [list $db_file $settings_file] {
  if {![file readable $file]} {
    lappend problems "cannot read $file"
  }
}
if {![llength $problems] && [catch {source $settings_file} message]} {
  lappend problems "$settings_file: $message"
}

# A variant's settings follow the base's, whose outline and strip stay at hand for the strip check
set inputs "$db_file, $settings_file"
if {$variant ne "" && ![llength $problems]} {
  foreach name {floorplan_outline floorplan_strip_fraction} {
    if {[info exists $name]} {
      set base_$name [set $name]
    }
  }
  set variant_file [file dirname $settings_file]/settings_$variant.tcl
  if {[catch {source $variant_file} message]} {
    lappend problems "variant $variant: $message"
  }
  append inputs ", $variant_file"
}
if {![llength $problems] && [catch {read_db $db_file} message]} {
  lappend problems "$db_file: $message"
}
report inputs $problems $inputs
if {[llength $problems]} {
  finish
}
set target [dict get $targets $level]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

proc um {value} {
  expr {$value / $::dbu}
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}
proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Macros, notch and strip, from the cluster and the settings
set banks {}
set lists {}
set macros {}
set notch {}
set strip_x $die_width
set setup_failed [catch {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lappend macros $inst
    if {[info exists floorplan_bank_master] && [$master getName] eq $floorplan_bank_master} {
      lappend banks $inst
    } elseif {[info exists floorplan_list_master] && [$master getName] eq $floorplan_list_master} {
      lappend lists $inst
    }
  }

  if {$level eq "rob_top"} {
    if {[llength $banks] == 4} {
      set cluster_x 0.0
      set cluster_y 0.0
      foreach bank $banks {
        lassign [box_um [$bank getBBox]] x0 y0 x1 y1
        set cluster_x [expr {max($cluster_x, $x1)}]
        set cluster_y [expr {max($cluster_y, $y1)}]
      }
      set notch_x [snap_up [expr {$cluster_x + $floorplan_junction}] $floorplan_grid_x]
      set notch_y [snap_up [expr {$cluster_y + $floorplan_junction}] $floorplan_grid_y]
      set notch [list $notch_x $notch_y $die_width $die_height]
    }
    set strip_x [expr {$die_width * (1.0 - $floorplan_strip_fraction)}]
  }
} message]
if {$setup_failed} {
  report setup [list "could not read the floorplan: $message"] ""
  finish
}

# Utilization: the bank's core, or the top's own area (the L less the banks)
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
check utilization {
  if {$level eq "rob_bank"} {
    set core [box_um [$block getCoreArea]]
    lassign $core x0 y0 x1 y1
    set macro_area 0.0
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
      set macro_area [expr {$macro_area + ($mx1 - $mx0) * ($my1 - $my0)}]
    }
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $macro_area}]
    set utilization [expr {$cell_area / $free}]
    set start [dict get $target utilization_start]
    if {![info exists core_utilization]} {
      lappend problems "settings have no core_utilization"
    } elseif {abs($core_utilization - $start) > 0.005} {
      lappend problems "floorplan sized for [format %.2f $core_utilization], the plan starts at $start"
    }
    if {$utilization < $start - 0.02} {
      lappend problems [format "cells fill %.1f%% of the free core, below the %.0f%% it was sized for" \
        [expr {100 * $utilization}] [expr {100 * $start}]]
    }
    if {[info exists check_utilization_max] && $utilization > $check_utilization_max} {
      lappend problems [format "%.1f%% above the ceiling of %.1f%%" [expr {100 * $utilization}] \
        [expr {100 * $check_utilization_max}]]
    }
    set detail [format "%.1f%% of the free core (sized for %.0f%%)" [expr {100 * $utilization}] [expr {100 * $start}]]
  } else {
    set list_area 0.0
    foreach inst $lists {
      lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
      set list_area [expr {$list_area + ($mx1 - $mx0) * ($my1 - $my0)}]
    }
    set bank_area 0.0
    foreach inst $banks {
      lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
      set bank_area [expr {$bank_area + ($mx1 - $mx0) * ($my1 - $my0)}]
    }
    set own [expr {$die_width * $die_height - $bank_area}]
    if {[llength $notch]} {
      lassign $notch nx0 ny0 nx1 ny1
      set own [expr {$own - ($nx1 - $nx0) * ($ny1 - $ny0)}]
    }
    set utilization [expr {($cell_area + $list_area) / $own}]
    set ceiling [expr {[info exists check_utilization_max] ? $check_utilization_max : [dict get $target utilization_max]}]
    if {$utilization > $ceiling} {
      lappend problems [format "cells and list macros fill %.1f%% of the top's own area, above %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $ceiling}]]
    }
    set detail [format "cells and list macros fill %.1f%% of the top's own %.0f um2" \
      [expr {100 * $utilization}] $own]
  }
}

# Channels between the banks
if {$level eq "rob_top"} {
  check channels {
    set limit [dict get $target channel_max]
    set widths {}
    if {[llength $banks] != 4} {
      lappend problems "[llength $banks] banks, not 4"
    } else {
      if {$floorplan_bank_channel > $limit} {
        lappend problems "settings ask for $floorplan_bank_channel um channels, more than $limit"
      }
      set gaps {}
      foreach a $banks {
        foreach b $banks {
          if {$a eq $b} {
            continue
          }
          lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
          lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
          if {[overlaps [list $ax0 $ay0 $ax1 $ay1] [list $bx0 $by0 $bx1 $by1]]} {
            lappend problems "[$a getName] overlaps [$b getName]"
          } elseif {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend gaps [list [$a getName] [$b getName] x [expr {$bx0 - $ax1}]]
          } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
            lappend gaps [list [$a getName] [$b getName] y [expr {$by0 - $ay1}]]
          }
        }
      }
      foreach gap $gaps {
        lassign $gap a b axis width
        if {$width > $limit + 1e-6} {
          lappend problems [format "%s to %s is %.3f um" $a $b $width]
        }
        lappend widths [format %.3f $width]
      }
      if {[llength $gaps] != 4} {
        lappend problems "the banks are not a 2x2 cluster ([llength $gaps] neighbouring pairs)"
      }
    }
    set detail "[lsort -unique $widths] um, at most $limit"
  }
}

# Notch keep-out: no cell, row, blockage gap, wire or strap in it
if {$level eq "rob_top"} {
  check notch {
    if {![llength $notch]} {
      lappend problems "no bank cluster to place the notch by"
    } else {
      foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $notch]} {
          lappend problems "instance [$inst getName] in the notch"
        }
      }
      foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $notch]} {
          lappend problems "row [$row getName] in the notch"
        }
      }
      set blocked 0
      foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $notch]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend problems "no placement blockage covers the notch"
      }
      set layers_blocked {}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[covers [box_um $box] $notch]} {
          lappend layers_blocked [[$box getTechLayer] getName]
        }
      }
      foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [routing_level [lindex [dict get $target layers] 0]] \
            && [$layer getRoutingLevel] <= [routing_level [lindex [dict get $target layers] 1]] \
            && [$layer getName] ni $layers_blocked} {
          lappend problems "no routing obstruction on [$layer getName] over the notch"
        }
      }

      # Strips beside the notch on the layers that run along each edge
      set strip_width $floorplan_notch_parallel_strip
      foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [routing_level [lindex [dict get $target layers] 0]] \
            || [$layer getRoutingLevel] > [routing_level [lindex [dict get $target layers] 1]]} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set wanted [list [expr {$notch_x - $strip_width}] $notch_y $notch_x $die_height]
        } else {
          set wanted [list $notch_x [expr {$notch_y - $strip_width}] $die_width $notch_y]
        }
        set found 0
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          if {[$box getTechLayer] eq $layer && [covers [box_um $box] $wanted]} {
            set found 1
          }
        }
        if {!$found} {
          lappend problems [format "no strip of %.3f um beside the notch on %s" $strip_width [$layer getName]]
        }
      }
      foreach net [$block getNets] {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[overlaps [box_um $box] $notch]} {
              lappend problems "[$net getName] [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}] shape in the notch"
            }
          }
        }
        # The notch reaches the die's north and east edges, so a wire that enters it ends in it:
        # its path points are enough
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          set decoder [odb::dbWireDecoder]
          $decoder begin $wire
          while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
              lassign [$decoder getPoint] x y
              if {[um $x] > $notch_x + 1e-6 && [um $y] > $notch_y + 1e-6} {
                lappend problems "net [$net getName] is wired in the notch"
                break
              }
            }
          }
        }
      }
    }
    set detail [format "%.3f %.3f to %.3f %.3f um clear, blocked on every layer, strips of %.3f um beside it" \
      {*}$notch $floorplan_notch_parallel_strip]
  }
}

# Pins on their edges, in their order
proc pin_box {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list {*}[box_um $box] [[$box getTechLayer] getName]]
    }
  }
  return $found
}
check pins {
  set pin_count 0
  if {$level eq "rob_bank"} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr pin_count
      set boxes [pin_box $bterm]
      if {![llength $boxes]} {
        lappend problems "[$bterm getName] is not placed"
        continue
      }
      foreach box $boxes {
        if {abs([lindex $box 3] - $die_height) > 1e-3} {
          lappend problems "[$bterm getName] is not on the north edge"
        }
      }
    }
    set detail "$pin_count signal pins on the north edge"
  } else {
    set edges [dict create \
      south       [list y 0.0          0.0      $strip_x] \
      north       [list y $die_height  0.0      [lindex $notch 0]] \
      west        [list x 0.0          0.0      $die_height] \
      east        [list x $die_width   0.0      [lindex $notch 1]] \
      notch_west  [list x [lindex $notch 0] [lindex $notch 1] $die_height] \
      notch_south [list y [lindex $notch 1] [lindex $notch 0] $strip_x]]
    set rows {}
    if {[catch {open $pins_table} handle]} {
      lappend problems "cannot read $pins_table"
    } else {
      gets $handle
      while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
          lappend rows [split [string trim $line] ,]
        }
      }
      close $handle
    }
    set claimed [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set owners {}
      foreach row $rows {
        if {[string first [lindex $row 0] [$bterm getName]] == 0} {
          lappend owners [lindex $row 0]
        }
      }
      if {[llength $owners] != 1} {
        lappend problems "[$bterm getName] matches [llength $owners] table rows"
      } else {
        dict lappend claimed [lindex $owners 0] $bterm
      }
    }
    foreach row $rows {
      lassign $row prefix edge layers start end order
      if {![dict exists $edges $edge] || ![llength $notch]} {
        lappend problems "$prefix: edge $edge unknown"
        continue
      }
      lassign [dict get $edges $edge] axis fixed low high
      set from [expr {$start < 0 ? $high + $start : $low + $start}]
      set to [expr {$end < 0 ? $high + $end : $low + $end}]
      set along {}
      foreach bterm [expr {[dict exists $claimed $prefix] ? [dict get $claimed $prefix] : {}}] {
        incr pin_count
        set name [$bterm getName]
        set boxes [pin_box $bterm]
        if {![llength $boxes]} {
          lappend problems "$name is not placed"
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1 layer
          set touch [expr {$axis eq "x" ? ($x0 <= $fixed + 1e-3 && $x1 >= $fixed - 1e-3) \
            : ($y0 <= $fixed + 1e-3 && $y1 >= $fixed - 1e-3)}]
          set centre [expr {$axis eq "x" ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
          if {!$touch || $centre < $from - 1e-3 || $centre > $to + 1e-3} {
            lappend problems [format "%s at %.3f %.3f is off %s %.3f to %.3f um" $name $x0 $y0 $edge $from $to]
          } elseif {$layer ni $layers} {
            lappend problems "$name on $layer, not $layers"
          }
        }
        if {$order eq "lane" && [regexp {^([^\[]+)\[(\d+)\]$} $name -> base bit]} {
          lappend along [list $base $bit [lindex $boxes 0]]
        }
      }
      # Lane order: along the edge, each bus's lanes never step back
      set widths [dict create]
      foreach entry $along {
        dict incr widths [lindex $entry 0]
      }
      set last [dict create]
      foreach entry $along {
        lassign $entry base bit box
        set width [dict get $widths $base]
        if {$width < 8 || $width % 8} {
          continue
        }
        set lane [expr {$bit / ($width / 8)}]
        set position [expr {$axis eq "x" ? [lindex $box 1] : [lindex $box 0]}]
        dict lappend last $lane $position
      }
      for {set lane 1} {$lane < 8} {incr lane} {
        if {[dict exists $last $lane] && [dict exists $last [expr {$lane - 1}]]} {
          if {[tcl::mathfunc::min {*}[dict get $last $lane]] < [tcl::mathfunc::max {*}[dict get $last [expr {$lane - 1}]]] - 1e-3} {
            lappend problems "$prefix lane $lane overlaps lane [expr {$lane - 1}] along $edge"
          }
        }
      }
    }
    set detail "$pin_count signal pins on the edges of $pins_table"
  }
}

# South pins west of the strip; nothing but cells in the strip. The reduced outline is the
# base's less its strip.
if {$level eq "rob_top"} {
  check strip {
    if {$variant eq "" && abs($floorplan_strip_fraction - [dict get $target strip_fraction]) > 1e-6} {
      lappend problems "strip is $floorplan_strip_fraction of the width, the plan keeps [dict get $target strip_fraction]"
    }
    if {$variant ne ""} {
      lassign $base_floorplan_outline base_width base_height
      set reduced_width [expr {$base_width * (1.0 - $base_floorplan_strip_fraction)}]
      if {abs($die_width - $reduced_width) > 1e-3 || abs($die_height - $base_height) > 1e-3} {
        lappend problems [format "die is %.3f x %.3f um, the base outline less its strip %.3f x %.3f" \
          $die_width $die_height $reduced_width $base_height]
      }
      if {$floorplan_strip_fraction != 0.0} {
        lappend problems "the $variant outline keeps a strip of $floorplan_strip_fraction"
      }
    }
    foreach bterm [$block getBTerms] {
      foreach box [pin_box $bterm] {
        lassign $box x0 y0 x1 y1
        if {($y0 <= 1e-3 || ([llength $notch] && abs($y0 + ($y1 - $y0) - [lindex $notch 1]) < 1e-3)) \
            && $x1 > $strip_x + 1e-3} {
          lappend problems [format "%s at x %.3f is in the strip (from %.3f)" [$bterm getName] $x1 $strip_x]
        }
      }
    }
    foreach inst $macros {
      if {[overlaps [box_um [$inst getBBox]] [list $strip_x 0 $die_width $die_height]]} {
        lappend problems "[$inst getName] reaches into the strip"
      }
    }
    set detail [format "%.3f um from x = %.3f, south pins and macros west of it" \
      [expr {$die_width - $strip_x}] $strip_x]
    if {$variant ne ""} {
      set detail [format "reduced outline %.3f x %.3f um, the base's less its %.3f um strip" \
        $die_width $die_height [expr {$base_width - $die_width}]]
    }
  }
}

# Macros: inside the die, on the grid, apart, and turned as planned
check macros {
  set grid [$tech getManufacturingGrid]
  set core_box [box_um [$block getCoreArea]]
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    set box [box_um [$inst getBBox]]
    if {![covers [list 0 0 $die_width $die_height] $box] || ![covers $core_box $box]} {
      lappend problems "$name lies outside the die's core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    set orient [$inst getOrient]
    if {$inst in $banks} {
      if {$orient ni [dict get $target bank_orients]} {
        lappend problems "$name is $orient, which turns its pin edge away from hub A"
      }
      lassign $box bx0 by0 bx1 by1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          if {[um [[$iterm getBBox] yMax]] < $by1 - 1.0} {
            lappend problems "$name/[[$iterm getMTerm] getName] is not on the north edge"
            break
          }
        }
      }
      if {[dict exists $floorplan_banks $name] && $orient ne [lindex [dict get $floorplan_banks $name] 2]} {
        lappend problems "$name is $orient, the settings say [lindex [dict get $floorplan_banks $name] 2]"
      }
    } elseif {$inst in $lists} {
      if {$orient ni [dict get $target list_orients] || $orient ne $floorplan_list_orient} {
        lappend problems "$name is $orient, not $floorplan_list_orient with its pins on a side edge"
      }
    } elseif {$orient ni {R0 MY MX R180}} {
      lappend problems "$name is $orient, its pin edge turned onto a horizontal side"
    }
  }
  if {$level eq "rob_top" && ([llength $banks] != 4 || [llength $lists] != 8)} {
    lappend problems "[llength $banks] banks and [llength $lists] list macros, not 4 and 8"
  }
  set detail "[llength $macros] macros inside the die, apart, on the grid and turned as planned"
}

# Scan chains: the report, then the chains traced through the netlist
proc buffer_output {inst} {
  if {![regexp {^(BUFx|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}
# Loads reached from a net through buffers: {iterms} {bterms}
proc reach {net} {
  set iterms {}
  set bterms {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend bterms [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set next [buffer_output [$iterm getInst]]
      if {$next ne ""} {
        lappend queue $next
      } else {
        lappend iterms $iterm
      }
    }
  }
  return [list $iterms $bterms]
}

check scan {
  set chains [dict create]
  if {[catch {open $scan_report} handle]} {
    lappend problems "cannot read $scan_report"
  } else {
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      # Instance names keep their backslashes, so the line is split on blanks, not read as a list
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 5 || ![string is integer [lindex $fields 0]] \
          || ![string is integer [lindex $fields 1]]} {
        lappend problems "$scan_report: cannot read '$line'"
        continue
      }
      dict lappend chains [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 2]]
    }
    close $handle
  }
  # The report may give the netlist's names or the database's, which escape the brackets
  set scan_flops 0
  set plain_flops 0
  set by_name [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan_flops
      dict set by_name [$inst getName] $inst
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    } elseif {[string match DFF* $master]} {
      incr plain_flops
    }
  }
  if {$plain_flops} {
    lappend problems "$plain_flops flops have no scan"
  }
  set expected [dict get $target scan_chains]
  if {[dict size $chains] != $expected} {
    lappend problems "[dict size $chains] chains in the report, the level has $expected"
  }
  set lengths {}
  set listed 0
  dict for {index chain} $chains {
    lappend lengths [llength $chain]
    incr listed [llength $chain]
    set start [$block findBTerm "scan_in\[$index\]"]
    set stop [$block findBTerm "scan_out\[$index\]"]
    if {$start eq "NULL" || $stop eq "NULL"} {
      lappend problems "chain $index has no scan_in or scan_out port"
      continue
    }
    set net [$start getNet]
    set position 0
    foreach link [lsort -integer -index 0 $chain] {
      lassign $link place name
      set inst [expr {[dict exists $by_name $name] ? [dict get $by_name $name] : "NULL"}]
      if {$place != $position || $inst eq "NULL"} {
        lappend problems "chain $index position $position: '$name' is not in the design"
        break
      }
      lassign [reach $net] iterms
      set si [$inst findITerm SI]
      if {$si eq "NULL" || $si ni $iterms} {
        lappend problems "chain $index breaks before $name"
        break
      }
      set net [[$inst findITerm QN] getNet]
      incr position
    }
    if {$position == [llength $chain]} {
      lassign [reach $net] iterms bterms
      if {"scan_out\[$index\]" ni $bterms} {
        lappend problems "chain $index does not end at scan_out\[$index\]"
      }
    }
  }
  if {$listed != $scan_flops} {
    lappend problems "$listed flops in the report, $scan_flops scan flops in the design"
  }
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    set allowed [expr {[info exists check_scan_imbalance] ? $check_scan_imbalance : 1}]
    if {$spread > $allowed} {
      lappend problems "chain lengths $lengths differ by $spread"
    }
  }

  # At the top, the banks' chains pass through to their own ports
  set passing 0
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^scan_out\[} $pin]} {
        lassign [reach [$iterm getNet]] iterms bterms
        if {[llength [lsearch -all -regexp $bterms {^scan_out\[}]] != 1} {
          lappend problems "[$bank getName]/$pin reaches [llength $bterms] scan_out ports"
        } else {
          incr passing
        }
      }
    }
  }
  set detail "$expected chains of [lsort -unique $lengths] flops, traced port to port"
  if {[llength $banks]} {
    append detail ", $passing bank chains passed through"
  }
}

# Routing layers: pins, straps and the banks' abstract within the level's range
check layers {
  lassign [dict get $target layers] low_name high_name
  set low [routing_level $low_name]
  set high [routing_level $high_name]
  foreach bterm [$block getBTerms] {
    foreach box [pin_box $bterm] {
      set level_of [routing_level [lindex $box 4]]
      if {$level_of < $low || $level_of > $high} {
        lappend problems "pin [$bterm getName] on [lindex $box 4]"
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set level_of [[$box getTechLayer] getRoutingLevel]
          if {$level_of < $low || $level_of > $high} {
            lappend problems "[$net getName] strap on [[$box getTechLayer] getName]"
            break
          }
        }
      }
    }
  }
  if {[llength $banks]} {
    lassign [dict get $target bank_layers] bank_low bank_high
    set master [[lindex $banks 0] getMaster]
    set used {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend used [[$box getTechLayer] getName]
        }
      }
    }
    foreach box [$master getObstructions] {
      lappend used [[$box getTechLayer] getName]
    }
    foreach name [lsort -unique $used] {
      set layer [$tech findLayer $name]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [routing_level $bank_high]} {
        lappend problems "the bank's abstract uses $name"
      }
    }
  }
  set detail "$low_name to $high_name[expr {[llength $banks] ? ", banks within [join [dict get $target bank_layers] { to }]" : ""}]"
}

finish

# ECO of either level on the routed database: setup and hold repair on extracted wires, then
# the detailed router again on the nets that still carry violations, until none is left or a
# pass mends nothing. Writes 9_eco. The repair runs in a session of its own (this script with
# ECO_TIMING set), so that its database can be kept or left.
source flow/common.tcl
source flow/$level/settings.tcl

read_platform_corners
set stage_summary $reports_dir/stages_eco.txt

# Extracted wires of a database on disk, with the SDC read again on them as in the final stage.
# The SPEF and the extraction's log take their names from tag.
proc read_extracted {db {tag eco}} {
  global level_dir repair_corners
  set spef $level_dir/9_${tag}_extracted.spef
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -exit -threads 1 flow/extract.tcl \
    > $level_dir/logs/9_${tag}_extract.log 2>@1
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
  read_flow_sdc
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
}

# Master and place of every cell, to find what the repair changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# The router can stop on a pin it finds no access to (DRT-1231), even on a net that the ECO
# did not touch, because that net's old wires cover the pin. We take those wires off and run
# the router again, which then routes the net anew; eight such nets at most.
proc route_with_access_cure {drc_report iterations} {
  set unrouted {}
  set log [file rootname $drc_report].log
  set command [list detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $iterations]
  while {[catch {tee -file $log $command} message]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name] || [llength $unrouted] >= 8} {
      error $message
    }
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      error "the router stopped on $pin_name, which has no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend unrouted [$net getName]
    puts "ECO: no access to $pin_name, wires of [$net getName] taken off"
  }
}

# Pin shapes and size of a master, to tell a threshold swap, which keeps both, from a resize
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Drive strength of a cell name (x1p5 is 1.5), or empty for one without
proc drive_of {name} {
  if {![regexp {^(.+)x(\d+)(p(\d+))?(f?)_(ASAP7_75t_\w+)$} $name -> function whole -> fraction fast library]} {
    return ""
  }
  return [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
}

# Drivers of nets whose slew passes the limit (ps) at a load, one drive strength up
proc size_slew_nets {limit} {
  global flow_dont_use
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    set drive [drive_of $name]
    # A macro (the banks' offer rows) has no stronger twin. OpenDB tells the timer of a swap
    # before it compares the pins, so a swap that fails still drops the cell's arcs from the
    # timing graph for the rest of the session, and every path the macro launches with them.
    if {$drive eq "" || ![regexp {^(.+)x[\dp]+f?_(ASAP7_75t_\w+)$} $name -> function library]} {
      puts [format "ECO: %s/%s (%s) left, %.0f ps of slew on its net" \
        [$inst getName] [[$driver getMTerm] getName] $name $worst]
      continue
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set candidate [$master getName]
        if {![string match ${function}x*_$library $candidate]} {
          continue
        }
        set candidate_drive [drive_of $candidate]
        if {$candidate_drive eq "" || $candidate_drive <= $drive} {
          continue
        }
        set barred 0
        foreach pattern $flow_dont_use {
          if {[string match $pattern $candidate]} {
            set barred 1
          }
        }
        if {!$barred && ($best eq "" || $candidate_drive < $best_drive)} {
          set best $master
          set best_drive $candidate_drive
        }
      }
    }
    if {$best ne ""} {
      puts [format "ECO: %s %s to %s, %.0f ps of slew on its net" [$inst getName] $name [$best getName] $worst]
      if {![$inst swapMaster $best]} {
        error "ECO: [$inst getName] did not take [$best getName]; this session's timing graph has lost its arcs"
      }
      incr resized
    }
  }
  return $resized
}

# Sizing keeps the routed wires, where a new buffer would be timed from a stale route.
# A driver goes up again while its net still passes the limit, three rounds at most.
proc size_slew_drivers {limit} {
  for {set round 0} {$round < 3} {incr round} {
    set resized [size_slew_nets $limit]
    puts "ECO: $resized drivers sized up for slew"
    if {!$resized} {
      break
    }
  }
}

# Signal and clock nets of two pins or more that carry no wire
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Segments of a net's routed wire as {x1 y1 x2 y2} in database units, vias left out
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [$wire getCoord [$decoder getJunctionValue]]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $previous ne $point} {
        lappend segments [list {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $segments
}

# Graph of the segments, each split where another one ends on it: node "x,y" to neighbours
# with their distances
proc wire_graph {segments} {
  set points {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set points "$x1,$y1" [list $x1 $y1]
    dict set points "$x2,$y2" [list $x2 $y2]
  }
  set graph {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set on {}
    dict for {key point} $points {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $key]
      }
    }
    set on [lsort -integer -index 0 -unique $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] d1 k1
      lassign [lindex $on $i] d2 k2
      dict lappend graph $k1 [list $k2 [expr {$d2 - $d1}]]
      dict lappend graph $k2 [list $k1 [expr {$d2 - $d1}]]
    }
  }
  return [list $points $graph]
}

proc nearest_node {points x y} {
  set best ""
  set best_distance 0
  dict for {key point} $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

# The point at a fraction of the routed length from one pin to another, and that length,
# both in database units; empty when the wire does not join them
proc routed_point {net from_iterm to_iterm fraction} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  lassign [wire_graph [wire_segments $wire]] points graph
  if {![dict size $points]} {
    return {}
  }
  lassign [$from_iterm getAvgXY] -> fx fy
  lassign [$to_iterm getAvgXY] -> tx ty
  set source [nearest_node $points $fx $fy]
  set target [nearest_node $points $tx $ty]
  set distance [dict create $source 0]
  set previous {}
  set open [list $source]
  set done {}
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] - [dict get $distance $b]}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    if {[dict exists $done $node]} {
      continue
    }
    dict set done $node 1
    if {$node eq $target} {
      break
    }
    if {![dict exists $graph $node]} {
      continue
    }
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set previous $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $done $target]} {
    return {}
  }
  set path [list $target]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set total [dict get $distance $target]
  set goal [expr {$total * $fraction}]
  foreach key $path {
    if {[dict get $distance $key] >= $goal} {
      break
    }
    set last $key
  }
  if {![info exists last]} {
    return [list {*}[dict get $points $key] $total]
  }
  lassign [dict get $points $last] x1 y1
  lassign [dict get $points $key] x2 y2
  set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set part [expr {$step ? double($goal - [dict get $distance $last]) / $step : 0.0}]
  return [list [expr {round($x1 + ($x2 - $x1) * $part)}] [expr {round($y1 + ($y2 - $y1) * $part)}] $total]
}

# Repeaters halfway along the routed wire of each net whose slew on its extracted wires passes
# the limit (ps) at a load. The repeater takes the loads over the limit, and legalization
# then moves it to the nearest free site. Clock nets and port nets are left to the tree and
# the pins.
proc insert_route_repeaters {limit master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
          lappend loads [list $iterm $pin $slew]
        }
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set far {}
    foreach load $loads {
      set point [routed_point $net $driver [lindex $load 0] 0.5]
      if {[llength $point] && (![llength $far] || [lindex $point 2] > [lindex $far 2])} {
        set far $point
      }
    }
    if {![llength $far]} {
      puts "ECO: [$net getName] left, its wire does not join its driver to the loads over the slew limit"
      continue
    }
    lappend plans [list [$net getName] [lmap load $loads {lindex $load 1}] $far \
      [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]]]
  }
  set index 0
  foreach plan $plans {
    lassign $plan name pins point slew
    lassign $point x y length
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # A name of our own: without one the command stops in the name uniquifier
    insert_buffer -buffer_cell $master -net $name -load_pins $pins -location $location \
      -buffer_name route_repeater_$index -net_name route_repeater_net_$index
    puts [format "ECO: repeater at (%.1f, %.1f) um on %s, %.0f um of route, %.0f ps of slew at %d loads" \
      {*}$location $name [expr {double($length) / $dbu}] $slew [llength $pins]]
    incr index
  }
  return $index
}

# The part of a strap {x1 y1 x2 y2} to keep and the part to cut, when it ends closer to the
# notch than the limits; empty otherwise
proc notch_strap_cut {rect notch_x notch_y limit_x limit_y} {
  lassign $rect x1 y1 x2 y2
  if {$y2 > $limit_y && $y2 <= $notch_y && $x1 >= $notch_x && $y2 - $y1 > $x2 - $x1} {
    return [list [list $x1 $y1 $x2 $limit_y] [list $x1 $limit_y $x2 $y2]]
  }
  if {$x2 > $limit_x && $x2 <= $notch_x && $y1 >= $notch_y && $x2 - $x1 > $y2 - $y1} {
    return [list [list $x1 $y1 $limit_x $y2] [list $limit_x $y1 $x2 $y2]]
  }
  return {}
}

# Grid straps that end within the given distance (um) of the notch's edges, where the pins
# stand, are cut back to it, with the supply pin shapes on them. Ended at the notch, an M7
# strap stood 0.072 um from the end of an M7 retire pin beside it, and the pin's wire broke
# the wide-metal spacing. The same cut in the grid stage changed the top's global routes,
# and their setup repair then crashed inside OpenSTA twice at the same point, so the cut is
# made here on the routed database. A via under the part cut away stops the stage, since it
# would be left without its strap.
proc cut_notch_straps {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set notch [[lindex [$block getBlockages] 0] getBBox]
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]
  set limits [list $notch_x $notch_y [expr {$notch_x - round($distance * $dbu)}] \
    [expr {$notch_y - round($distance * $dbu)}]]
  set cut 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set parts [notch_strap_cut $rect {*}$limits]
        if {![llength $parts]} {
          continue
        }
        lassign $parts kept gone
        lassign $gone gx1 gy1 gx2 gy2
        foreach via $vias {
          lassign $via vx1 vy1 vx2 vy2
          if {$vx2 > $gx1 && $vx1 < $gx2 && $vy2 > $gy1 && $vy1 < $gy2} {
            error "eco: a via of $net_name at ($vx1, $vy1) stands under the strap end to be cut"
          }
        }
        set layer [$box getTechLayer]
        odb::dbSBox_create $swire $layer {*}$kept STRIPE
        odb::dbSBox_destroy $box
        puts [format "ECO: %s strap on %s from (%.3f, %.3f) to (%.3f, %.3f) um cut back to (%.3f, %.3f)" \
          $net_name [$layer getName] {*}[lmap value [concat $rect [lrange $kept 2 3]] {expr {double($value) / $dbu}}]]
        incr cut
      }
    }
    # The supply pins are drawn on the M7 straps
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set parts [notch_strap_cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$limits]
          if {[llength $parts]} {
            set layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}[lindex $parts 0]
            puts [format "ECO: %s pin shape on %s at x = %.3f um cut back with its strap" $net_name \
              [$layer getName] [expr {double([lindex $parts 0 0]) / $dbu}]]
          }
        }
      }
    }
  }
  return $cut
}

# Endpoints with a finite setup or hold slack: the registers, macro pins and ports that some
# clocked path reaches. A timing graph that has lost a cell's arcs counts fewer.
proc timed_endpoints {} {
  set count 0
  foreach pin [sta::endpoints] {
    if {abs([get_property $pin slack_max]) < 1e20 || abs([get_property $pin slack_min]) < 1e20} {
      incr count
    }
  }
  return $count
}

# Figures of the repair session's result file: worst setup and hold slack (s) after the
# repair and the count of timed endpoints. A file that lacks any of them fails.
proc repair_figures {file} {
  if {![file exists $file]} {
    error "ECO check: no result file $file"
  }
  set handle [open $file]
  set fields [string trim [read $handle]]
  close $handle
  lassign $fields word -> -> setup hold endpoints
  if {$word ne "repaired" || [llength $fields] != 6 || ![string is double -strict $setup]
      || ![string is double -strict $hold] || ![string is integer -strict $endpoints]} {
    error "ECO check: $file holds '$fields', not 'repaired', the slacks before, the setup and hold slack after and the count of timed endpoints"
  }
  return [list $setup $hold $endpoints]
}

# A fresh session's reading of the repair's database (ECO_CHECK_DB), extracted again, against
# the repair session's figures (ECO_CHECK, its result file). The repair session's timer once
# lost the banks' arcs and read -4.4 ps of hold at FF on a database that a fresh session reads
# at -30.6 ps, and its figures chose the database. Both read one database with one extraction
# and one SDC, so slacks differ only by rounding: they must agree within 0.5 ps, five steps of
# the reports' resolution, and the endpoint counts exactly.
if {[info exists ::env(ECO_CHECK)]} {
  set tolerance 0.5e-12
  lassign [repair_figures $::env(ECO_CHECK)] reported_setup reported_hold reported_endpoints
  set db [expr {[info exists ::env(ECO_CHECK_DB)] ? $::env(ECO_CHECK_DB) : ""}]
  if {![file exists $db]} {
    error "ECO check: no database '$db' to read"
  }
  file mkdir $level_dir/logs
  read_db $db
  set ::clock_tree_built 1
  set_flow_parasitics
  read_extracted $db eco_check
  set fresh_setup [sta::worst_slack_cmd max]
  set fresh_hold [sta::worst_slack_cmd min]
  set fresh_endpoints [timed_endpoints]
  puts "ECO check: fresh session figures $fresh_setup $fresh_hold $fresh_endpoints"
  puts [format "ECO check: fresh session on %s: setup %.1f ps, hold %.1f ps, %d timed endpoints" \
    [file tail $db] [expr {$fresh_setup * 1e12}] [expr {$fresh_hold * 1e12}] $fresh_endpoints]
  if {!$fresh_endpoints} {
    error "ECO check: the fresh session times no endpoint"
  }
  set problems {}
  foreach side {setup hold} {
    set fresh [set fresh_$side]
    set reported [set reported_$side]
    if {!(abs($fresh - $reported) <= $tolerance)} {
      lappend problems [format "worst %s slack %.1f ps in a fresh session, %.1f ps in the repair session" \
        $side [expr {$fresh * 1e12}] [expr {$reported * 1e12}]]
    }
  }
  if {$fresh_endpoints != $reported_endpoints} {
    lappend problems "$fresh_endpoints timed endpoints in a fresh session, $reported_endpoints in the repair session"
  }
  foreach problem $problems {
    puts "ECO check: $problem"
  }
  if {[llength $problems]} {
    error "ECO check: a fresh session disagrees with the repair session on [llength $problems] of 3 figures"
  }
  puts "ECO check: the fresh session agrees with the repair session"
  exit 0
}

# Timing repair. Cells that the repair adds, resizes or moves lose the wires of their nets,
# which global and detailed routing then lay again; every other wire stays.
if {[info exists ::env(ECO_TIMING)]} {
  # The bank was signed off with the ECO's first form, so most steps that came after it apply
  # at the top only; each is explained where it is used. On the sixteenth pass the bank's
  # first slew buffers left two nets open after the repair's routing, and its repair read
  # +10.1 ps of setup on bare pins where the rerouted database gave -45.1 ps, so the bank
  # takes the early incremental route, the placement estimates and the swaps' kept wires too.
  set options [dict get {
    rob_bank {placement_estimates 1 early_incremental 1 setup_repair 1 hold_setup_margin 0 keep_swapped_wires 1
      keep_port_nets 0 route_repeaters 0}
    rob_top {placement_estimates 1 early_incremental 1 setup_repair 0 hold_setup_margin 60 keep_swapped_wires 1
      keep_port_nets 1 route_repeaters 1}
  } $level]

  read_checkpoint 8_droute.odb
  set ::clock_tree_built 1
  set_flow_parasitics
  set block [ord::get_db_block]
  # Every net that the repair changes, a threshold swap's included, loses its extracted wires
  # in the timer. Without an estimate of its own the repair then times it as bare pins: on
  # the sixth pass it took the worst setup path from -88.1 to +10.2 ps that way, and put a
  # hold buffer on it. With estimates from placement the changed nets get Steiner wires; the
  # extracted wires still stand for every other net, read after them.
  if {[dict get $options placement_estimates]} {
    estimate_parasitics -placement
  }
  read_extracted $level_dir/8_droute.odb
  report_corners eco_routed
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  set handle [open $::env(ECO_TIMING) w]
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts $handle "met $setup_slack $hold_slack"
    close $handle
    exit 0
  }

  remove_fillers
  # Removing the fillers leaves the estimator's state stale, and the repair would stop on it
  # (EST-0104). A fresh estimate clears it, and the extracted wires are read over it again.
  if {[dict get $options placement_estimates]} {
    estimate_parasitics -placement
    foreach corner $repair_corners {
      read_spef -corner $corner $level_dir/9_eco_extracted.spef
    }
  }
  set before [cell_states]

  # The incremental global route must see every edit, the design repair's new buffers
  # included. Begun after that repair, it gave their nets no guides, and on the seventh
  # pass four of them came out of the detailed router open at the top (sign-off's LVS).
  set early_incremental [dict get $options early_incremental]
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  if {$early_incremental} {
    global_route -start_incremental
  }

  # Repeaters on the routed wires first. On the eleventh pass 18 pins were over the slew
  # limit at the top, up to 714 ps, on nets that the router had sent around a bank: net12524
  # runs 295 um through hub A and down the west edge from a driver 94 um from its load. The
  # repairs below estimate such a net from its pins and see no fault.
  if {[dict get $options route_repeaters]} {
    set repeaters [insert_route_repeaters 304.0 BUFx16f_ASAP7_75t_R]
    puts "ECO: $repeaters repeaters on routed wires over the slew limit"
  }

  # Repeaters on the nets over the slew and capacitance limits, then one size up on the
  # drivers of what is left. Sizing alone left 48 pins over the limit at the top on the
  # fourth pass, up to 862 ps, behind drivers 150 um from their loads. The new cells' nets
  # are routed again below, like every net the repair touches.
  repair_design -slew_margin 5 -cap_margin 5
  # The libraries give every input pin 320 ps of slew at SS
  size_slew_drivers 320.0
  if {!$early_incremental} {
    global_route -start_incremental
  }
  # Sizing and threshold swaps only: new buffers on a routed net would be timed from its
  # global route, which the detailed router has left behind (RSZ-0074). At the top the
  # sizing does not outlast the router: on the sixth pass's routed top it took the worst
  # setup slack from -88.1 to -66.4 ps by its own estimate and to -104.9 ps once the resized
  # cells' nets were routed again, where the ECO without it read -86.9 ps. With new buffers
  # allowed it read -56.7 and then -330.1 ps. A pin swap also changes a cell's nets but not
  # its master or place, so those nets would keep wires that end on the old pins.
  if {[dict get $options setup_repair]} {
    repair_timing -setup -setup_margin $repair_setup_margin -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal
  }
  # Hold buffers go where legalization finds room, in the crowded hub often tens of um from
  # their net. On the fifth pass the hold repair buffered ret_ready's net into the output
  # register's gates, and the routed wires then cost that path 100 ps more setup than the
  # repair had estimated. At the top the hold repair keeps 60 ps of setup slack wherever it
  # buffers.
  set eco_hold_setup_margin [dict get $options hold_setup_margin]
  # At the top the port nets keep their routed wires, so the hold repair buffers behind the
  # pin's first cell. Among the fixed wires the router finds no new access to a pin on the
  # crowded notch edges: a hold buffer on a dispatch port net 5 to 7 um from its pin sent the
  # net down a wire of 966 points on the ninth pass, and across the notch's corner (two
  # shorts) on the tenth.
  set port_nets {}
  if {[dict get $options keep_port_nets]} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      lappend port_nets [get_nets [$net getName]]
    }
    set_dont_touch $port_nets
    puts "ECO: [llength $port_nets] port nets kept out of the hold repair"
  }
  hold_cells_free
  if {[catch {repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $eco_hold_setup_margin \
        -max_buffer_percent $repair_hold_buffer_pct} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair stopped at its buffer limit: $message"
  }
  hold_cells_barred
  if {[llength $port_nets]} {
    unset_dont_touch $port_nets
  }

  # A threshold swap keeps the cell's size and pins, so at the top it keeps its place and its
  # wires. On the sixth pass the repair's 28 swaps sent their nets to the router again with
  # the hold buffers' nets.
  set keep_swapped_wires [dict get $options keep_swapped_wires]
  set unchanged {}
  set swapped 0
  dict for {name state} [cell_states] {
    if {![dict exists $before $name]} {
      continue
    }
    set old [dict get $before $name]
    if {$old eq $state} {
      dict set unchanged $name 1
    } elseif {$keep_swapped_wires && [lrange $old 1 end] eq [lrange $state 1 end]
              && [footprint [[ord::get_db] findMaster [lindex $old 0]]]
                 eq [footprint [[ord::get_db] findMaster [lindex $state 0]]]} {
      dict set unchanged $name 1
      incr swapped
    }
  }
  if {$keep_swapped_wires} {
    puts "ECO: $swapped threshold swaps keep their place and wires"
  }

  # Only new and resized cells move in legalization; the others are locked meanwhile
  set locked {}
  dict for {name state} [cell_states] {
    set inst [$block findInst $name]
    if {[dict exists $unchanged $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  dict for {name state} [cell_states] {
    if {[dict exists $unchanged $name] && [lrange [dict get $before $name] 1 end] eq [lrange $state 1 end]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets routed again after the timing repair"
  global_route -end_incremental -allow_congestion
  route_with_access_cure $reports_dir/eco_timing_drc.rpt $route_end_iteration
  set unrouted [unrouted_nets]
  if {[llength $unrouted]} {
    error "ECO: [llength $unrouted] nets left without wires after the repair's routing: [lrange $unrouted 0 9]"
  }
  set fill_masters {}
  foreach tag $vt_tags {
    foreach cell $fill_cells {
      lappend fill_masters ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement
  write_db $level_dir/9_eco_timing.odb
  read_extracted $level_dir/9_eco_timing.odb
  report_corners eco_repaired
  puts $handle "repaired $setup_slack $hold_slack [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [timed_endpoints]"
  close $handle
  exit 0
}

# Antennas, the database when write is set, then extraction and the stage's reports
proc report_eco {write} {
  global reports_dir level_dir
  set unrouted [unrouted_nets]
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
  }
  set antennas [check_antennas -report_file $reports_dir/eco_antennas.txt]
  puts "Antenna violations after the ECO: $antennas"
  if {$write} {
    write_db $level_dir/9_eco.odb
  }
  read_extracted $level_dir/9_eco.odb
  report_stage eco
  report_corners eco
  save_layout_image $reports_dir/eco.png
}

# The ECO's result that an earlier session wrote, reported in a fresh one
if {[info exists ::env(ECO_REPORT)]} {
  read_checkpoint 9_eco.odb
  set ::clock_tree_built 1
  read_flow_sdc
  set_flow_parasitics
  puts "Router DRC markers: $::env(ECO_REPORT)"
  report_eco 0
  exit 0
}

close [open $stage_summary w]
set timing_result $level_dir/9_eco_timing.txt
file delete -force $timing_result
if {[catch {exec env ECO_TIMING=$timing_result openroad -no_init -exit -threads $::env(THREADS) flow/eco.tcl \
      > $level_dir/logs/9_eco_timing.log 2>@1} message]} {
  puts "ECO: the timing repair's session failed ($message, logs/9_eco_timing.log)"
}
set result ""
if {[file exists $timing_result]} {
  set handle [open $timing_result]
  set result [read $handle]
  close $handle
}

# The repair stands if neither worst slack got worse, or if the setup and hold misses
# together shrank. Rerouted nets can detour, and hold buffers can cost setup on the paths
# they share, so a repair that mends hold often leaves setup a little worse. A hold miss
# fails at any clock rate and a setup miss only at the target rate, so such a repair is
# kept as long as it gains more on hold than it loses on setup.
set database 8_droute.odb
set drc_report $reports_dir/eco_drc.rpt
file copy -force $reports_dir/droute_drc.rpt $drc_report
if {$result ne "" && [lindex $result 0] ni {met repaired}} {
  error "eco: the timing repair's result file holds '[string trim $result]'"
}
if {[lindex $result 0] eq "repaired"} {
  # The repair session's figures must be those of a fresh session on its database
  set check_log $level_dir/logs/9_eco_check.log
  set check_failed [catch {exec env ECO_CHECK=$timing_result ECO_CHECK_DB=$level_dir/9_eco_timing.odb \
    openroad -no_init -exit -threads $::env(THREADS) flow/eco.tcl > $check_log 2>@1}]
  set handle [open $check_log]
  set check_lines [regexp -all -inline -line {ECO check: .*$} [read $handle]]
  close $handle
  puts [join $check_lines \n]
  if {$check_failed} {
    error "eco: a fresh session does not confirm the timing repair's figures (logs/9_eco_check.log)"
  }
  lassign $result -> setup_slack hold_slack repaired_setup repaired_hold
  set summary [format "setup %.1f ps and hold %.1f ps, against %.1f and %.1f ps before" \
    [expr {$repaired_setup * 1e12}] [expr {$repaired_hold * 1e12}] \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
  set neither_worse [expr {$repaired_setup >= min($setup_slack, 0) && $repaired_hold >= min($hold_slack, 0)}]
  set misses_shrank [expr {min($repaired_setup, 0) + min($repaired_hold, 0) > min($setup_slack, 0) + min($hold_slack, 0)}]
  if {$neither_worse || $misses_shrank} {
    set database 9_eco_timing.odb
    file copy -force $reports_dir/eco_timing_drc.rpt $drc_report
    puts "ECO: the timing repair stands, $summary"
  } else {
    puts "ECO: the timing repair left $summary; the routed database stands"
  }
}
read_checkpoint $database
set ::clock_tree_built 1
read_flow_sdc
set_flow_parasitics

proc router_markers {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# A few hundred markers are mended in minutes; tens of thousands mean the placement is too
# crowded for the layers, which no pass of the router cures, so those are left as they are.
set marker_limit 5000
set pass_limit 4
set pass_iterations 10

# A pass of the router can leave more markers than the one before it (the fifth pass went
# 61, 4, 7). Each pass that mends some is written out, and a worse pass ends the loop. The
# session's design is then the worse one and cannot be read again in place, so a fresh
# session reports the best.
proc report_best {markers} {
  global level_dir
  set log $level_dir/logs/9_eco_report.log
  exec env ECO_REPORT=$markers openroad -no_init -exit -threads $::env(THREADS) flow/eco.tcl > $log 2>@1
  set handle [open $log]
  puts [join [regexp -all -inline -line {^(?:Router DRC markers|Antenna violations).*$} [read $handle]] \n]
  close $handle
}

# The top's retire pins reach 0.3 um into the core from the notch's south edge, and the
# straps end 0.372 um short of them
set strap_distance [dict get {rob_bank 0 rob_top 0.672} $level]
set straps_cut [expr {$strap_distance > 0 ? [cut_notch_straps $strap_distance] : 0}]
puts "ECO: $straps_cut straps cut back by the notch"

# The chosen database stands as the ECO's result until a pass of the router mends markers
if {$straps_cut} {
  write_db $level_dir/9_eco.odb
} else {
  file copy -force $level_dir/$database $level_dir/9_eco.odb
}
set markers [router_markers $drc_report]
set best_report $reports_dir/eco_best_drc.rpt
file copy -force $drc_report $best_report
puts "ECO: $markers router markers before the routing passes"
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set in_memory_best 1
if {$markers > $marker_limit} {
  puts "ECO: more than $marker_limit markers, left to the placement"
} else {
  for {set pass 1} {$pass <= $pass_limit && $markers > 0} {incr pass} {
    if {[catch {route_with_access_cure $drc_report $pass_iterations} message]} {
      puts "ECO: the router stopped ($message); the database before this pass stands"
      set in_memory_best 0
      break
    }
    set left [router_markers $drc_report]
    puts "ECO: pass $pass, $left router markers"
    if {$left >= $markers} {
      set in_memory_best [expr {$left == $markers}]
      break
    }
    set markers $left
    write_db $level_dir/9_eco.odb
    file copy -force $drc_report $best_report
  }
}
file copy -force $best_report $drc_report
if {!$in_memory_best} {
  puts "ECO: the database with $markers router markers stands"
  report_best $markers
  exit 0
}
puts "Router DRC markers: $markers"
report_eco 1

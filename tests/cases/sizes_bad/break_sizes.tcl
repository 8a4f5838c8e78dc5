# Databases that break the size limits, for run.sh. BAD_CASE slvt turns a third of the bank's
# logic cells into their SLVT twins, channels moves the top's eastern banks 4.32 um east, and
# notch puts a buffer and wires into the top's notch beside wires that only touch its edges.
read_db $::env(BAD_DB_IN)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_wire {name layer points {extra {}}} {
  set net [odb::dbNet_create $::block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  foreach {x y} $points {
    $encoder addPoint $x $y
  }
  foreach command $extra {
    $encoder {*}$command
  }
  $encoder end
}

switch $::env(BAD_CASE) {
  slvt {
    set swapped 0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
        continue
      }
      incr count
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$count % 3 == 0 && $twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
  channels {
    foreach name {u_bank1 u_bank3} {
      set bank [$block findInst $name]
      lassign [$bank getLocation] x y
      $bank setPlacementStatus PLACED
      $bank setLocation [expr {$x + round(4.32 * $dbu)}] $y
      $bank setPlacementStatus FIRM
    }
  }
  notch {
    source flow/rob_top/settings.tcl
    set cluster_x 0
    set cluster_y 0
    foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
      set box [[$block findInst $name] getBBox]
      set cluster_x [expr {max($cluster_x, [$box xMax])}]
      set cluster_y [expr {max($cluster_y, [$box yMax])}]
    }
    set grid_x [expr {round($floorplan_grid_x * $dbu)}]
    set grid_y [expr {round($floorplan_grid_y * $dbu)}]
    set x [expr {($cluster_x + round($floorplan_junction * $dbu) + $grid_x - 1) / $grid_x * $grid_x}]
    set y [expr {($cluster_y + round($floorplan_junction * $dbu) + $grid_y - 1) / $grid_y * $grid_y}]
    puts "notch corner $x $y"

    set die [$block getDieArea]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] notch_intruder]
    $buffer setLocation [expr {[$die xMax] - 5 * $dbu}] [expr {[$die yMax] - 5 * $dbu}]
    $buffer setPlacementStatus PLACED

    # M4 and M5 are 24 nm wide and VIA45 reaches 23 nm from its centre
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    add_wire notch_intruder_net $m4 [list [expr {$x + 5000}] [expr {$y + 5000}] [expr {$x + 7000}] [expr {$y + 5000}]]
    add_wire edge_touch_west $m4 [list [expr {$x - 8000}] [expr {$y + 2000}] [expr {$x - 12}] [expr {$y + 2000}]]
    add_wire edge_touch_south $m5 [list [expr {$x + 5000}] [expr {$y - 8000}] [expr {$x + 5000}] [expr {$y - 12}]]
    add_wire edge_cross_west $m4 [list [expr {$x - 8000}] [expr {$y + 3000}] [expr {$x - 11}] [expr {$y + 3000}]]
    add_wire edge_via $m4 [list [expr {$x - 8000}] [expr {$y + 4000}] [expr {$x - 13}] [expr {$y + 4000}]] \
      [list [list addTechVia [$tech findVia VIA45]]]
    add_wire edge_patch $m4 [list [expr {$x - 8000}] [expr {$y + 6000}] [expr {$x - 100}] [expr {$y + 6000}]] \
      [list {addRect 0 -5 200 5}]
  }
}

write_db $::env(BAD_DB_OUT)

# Clock tree additions of the top, sourced by cts.tcl
source flow/rob_top/scan_order.tcl

set bank_clock_masters {rob_bank}
set bank_clock_buffer BUFx24_ASAP7_75t_L

# The bank's views time its registers at the clock pin, so each pin aims at the top registers
# less the bank's own insertion delay, which the abstract writes beside the views
set handle [open $bank_abstract_dir/rob_bank_SS.latency]
set bank_clock_insertion [string trim [read $handle]]
close $handle
puts "Clock balance: bank insertion delay $bank_clock_insertion ps at SS"

set clock_port_buffer BUFx16f_ASAP7_75t_L
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The clock pin limit is 60 ps at TT, and slews at SS run about a third higher
set clock_slew_limit 80.0
set balance_corner SS

# Midway between early and late at the corner, in ps
proc corner_arrival {iterm corner} {
  # Brings the arrivals up to date after an edit
  sta::worst_slack_cmd max
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  sta::time_sta_ui [dict get $arrivals clk $corner]
}

proc pin_slew {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max
}

# The net below a tree pin: a buffer's output or a clock gate's gated clock
proc tree_child {iterm} {
  set inst [$iterm getInst]
  if {[is_buffer $inst]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

proc tree_loads {net} {
  lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set iterm
  }
}

# Register groups, one a net: {net mean} with the macros' insertion added
proc clock_groups {net} {
  global bank_clock_masters bank_clock_insertion balance_corner
  set groups {}
  set total 0.0
  set count 0
  foreach iterm [tree_loads $net] {
    set child [tree_child $iterm]
    if {$child eq "NULL"} {
      continue
    }
    if {$child ne ""} {
      lappend groups {*}[clock_groups $child]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      continue
    }
    set arrival [corner_arrival $iterm $balance_corner]
    if {$arrival eq ""} {
      continue
    }
    if {[$master getName] in $bank_clock_masters} {
      set arrival [expr {$arrival + $bank_clock_insertion}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count} {
    lappend groups [list $net [expr {$total / $count}]]
  }
  return $groups
}

proc clock_root {} {
  set port [[ord::get_db_block] findBTerm clk]
  return [$port getNet]
}

proc group_means {} {
  set means {}
  foreach group [clock_groups [clock_root]] {
    dict set means [[lindex $group 0] getId] [lindex $group 1]
  }
  return $means
}

# A leaf net spread too far for one driver: the far half of its registers goes to a copy of
# the driver, and each driver stands at the middle of its half
proc split_leaf {net} {
  set block [ord::get_db_block]
  set driver [[net_driver $net] getInst]
  set sinks [tree_loads $net]
  lassign [cluster_pins $sinks [expr {([llength $sinks] + 1) / 2}]] near far
  set name [$driver getName]_split
  for {set number 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr number} {
    set name [$driver getName]_split$number
  }
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  place_at_centre $driver $near
  place_at_centre $copy $far
}

# Leaf drivers one size up while a register on the net sees more than the slew limit; a net
# that the largest size cannot drive is split
proc size_leaf_drivers {} {
  global clock_sizes clock_slew_limit bank_clock_masters
  set resized 0
  foreach group [clock_groups [clock_root]] {
    set net [lindex $group 0]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set size [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
    set position [lsearch -glob $clock_sizes ${size}_*]
    if {$position < 0} {
      continue
    }
    set worst 0.0
    foreach iterm [tree_loads $net] {
      if {[[[$iterm getInst] getMaster] getName] in $bank_clock_masters} {
        set worst 0.0
        break
      }
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
    if {$worst <= $clock_slew_limit} {
      continue
    }
    if {$position < [llength $clock_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$position + 1}]]]
    } elseif {[llength [tree_loads $net]] > 1} {
      split_leaf $net
    }
    incr resized
  }
  return $resized
}

# Each bank's clock pin on a driver of its own beside the pin, from the root for now
proc drive_bank_clocks {detached} {
  global bank_clock_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $bank_clock_buffer]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  set number 0
  dict for {inst pins} $detached {
    set name clkbuf_bank_$number
    set net [odb::dbNet_create $block clknet_bank_$number]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect [clock_root]
    [$buffer findITerm Y] connect $net
    lassign [[lindex $pins 0] getAvgXY] -> x y
    set box [$inst getBBox]
    set y [expr {$y >= [$box yMax] - $dbu ? [$box yMax] + $dbu : $y}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach {iterm root} $pins {
      $iterm connect $net
    }
    lappend drivers $buffer
    incr number
  }
  return $drivers
}

# Nets of the tree that no clock gate lies above: the root and every buffer's output below it
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![string match clkbuf_bank_* [$inst getName]]} {
      set child [[$inst findITerm Y] getNet]
      if {$child ne "NULL"} {
        lappend nets {*}[ungated_nets $child]
      }
    }
  }
  return $nets
}

# Ungated tree nets with a driver, as {net arrival x y} at the balance corner
proc tap_candidates {} {
  global balance_corner
  set candidates {}
  foreach net [ungated_nets [clock_root]] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set arrival [corner_arrival $driver $balance_corner]
    if {$arrival ne ""} {
      lappend candidates [list $net $arrival {*}[lrange [$driver getAvgXY] 1 2]]
    }
  }
  return $candidates
}

# The delay through a bank's driver to the bank's pin
proc bank_driver_delay {buffer} {
  global balance_corner
  set load [lindex [tree_loads [[$buffer findITerm Y] getNet]] 0]
  expr {[corner_arrival $load $balance_corner] - [corner_arrival [$buffer findITerm A] $balance_corner]}
}

# A bank driver moves to the ungated tree net that brings the bank's registers closest to the
# target, counting its own delay, the bank's insertion delay and about 0.2 ps a um of wire to
# the net's driver. Late costs twice as much as early, since a late bank needs hold buffers
# on its inputs. Every figure is taken before any driver moves.
proc attach_bank_driver {buffer own target candidates} {
  global bank_clock_insertion
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  lassign [$input getAvgXY] -> x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set gap [expr {$target - ($arrival + $own + $bank_clock_insertion + 0.2 * $distance)}]
    set cost [expr {$gap >= 0 ? $gap : -2.0 * $gap}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_gap $gap
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    move_to $input $best
    puts [format "Clock balance: %s to %s, %.0f um away, bank registers %+.1f ps from %.1f ps expected" \
      [$buffer getName] [$best getName] $best_distance [expr {-$best_gap}] $target]
  }
}

proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc report_clock_groups {label} {
  global balance_corner
  set values [dict values [group_means]]
  puts [format "Clock balance %s: %d register groups at %s, %.1f to %.1f ps" $label [llength $values] \
    $balance_corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Groups of pins no wider than span um either way, by halving the longer side. The tree
# builder moves each gate to the middle of its registers' bounding box, so a group whose
# middle lies on a bank or a macro is halved as well. Otherwise the gate is pushed off the
# macro to the nearest free rows, on the reduced outline 44 um from its tree.
proc split_by_span {pins span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set middle_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  if {[llength $pins] < 2 || (max($dx, $dy) <= $span && [macro_at $middle_x $middle_y] eq "")} {
    return [list $pins]
  }
  set keyed [lmap pin $pins x $xs y $ys {list [expr {$dx >= $dy ? $x : $y}] $pin}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [split_by_span [lrange $sorted $half end] $span]]
}

# The banks and macros are fixed, so their boxes are read once
proc macro_at {x y} {
  if {![info exists ::clock_macro_boxes]} {
    set ::clock_macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend ::clock_macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach entry $::clock_macro_boxes {
    lassign $entry name x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return $name
    }
  }
  return ""
}

proc place_at_centre {inst pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

# Before the tree: a clock gate whose registers spread wider than span gets a copy for each
# group of them, at the group's centre, with the same clock, enable and test enable. The
# retire gates reach registers beside all four banks, and the tree builder hangs such a
# gate's registers on leaf nets up to 180 um long.
proc split_clock_gates {span} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [clock_gate_insts] {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [tree_loads $output]
    if {![llength $sinks]} {
      continue
    }
    set groups [split_by_span $sinks $span]
    place_at_centre $gate [lindex $groups 0]
    set number 0
    foreach group [lrange $groups 1 end] {
      set name [$gate getName]_copy_$number
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $copy $group
      incr number
      incr copies
    }
    puts [format "Clock gates: %s, %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
  }
  puts "Clock gates: $copies copies within $span um"
  global_connect
  detailed_placement
}

# The clock port's driving cell sees the wire to the tree's root otherwise (68 fF and 290 ps
# of slew at SS)
proc buffer_clock_port {} {
  global clock_port_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  insert_buffer -net [[[$block findBTerm clk] getNet] getName] -buffer_cell $clock_port_buffer \
    -location $location -buffer_name clkbuf_port -net_name clknet_port
  # The tool adds a number to the names it is given
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
  }
}

# Registers whose data input an input port drives through buffers only
proc pin_registers {} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk scan_en} || [$port getNet] eq "NULL"} {
      continue
    }
    foreach iterm [fanout_sinks [$port getNet] 0] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set found [[$iterm getInst] getId] 1
      }
    }
  }
  return $found
}

# The net on a pin's own path up the tree whose arrival comes closest to wanted without
# passing it, or the pin's own net
proc tap_on_path {iterm wanted} {
  set best [$iterm getNet]
  set best_gap ""
  foreach input [tree_path $iterm] {
    set gap [expr {$wanted - [clock_pin_arrival $input]}]
    if {$gap >= 0 && ($best_gap eq "" || $gap < $best_gap)} {
      set best [$input getNet]
      set best_gap $gap
    }
  }
  return $best
}

proc move_to {iterm net} {
  if {$net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $net
    return 1
  }
  return 0
}

# Registers on port paths, as {instance id, 1 if an input reaches it}, found through the
# logic from each port to the first registers. The scan ports are left out, since their
# budget is the shift clock's, and so are clock gates and macros.
proc port_registers {} {
  set found {}
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match scan_* [$port getName]]} {
      continue
    }
    if {[$port getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }

  # Outputs first, so that a register that an input also reaches is counted as an input's
  set found [cone_registers $backward isOutputSignal isInputSignal 0 $found]
  return [cone_registers $forward isInputSignal isOutputSignal 1 $found]
}

# Registers met first through the logic from the given nets, backward (the nets' drivers,
# then their inputs) or forward (the nets' loads, then their outputs); each is entered in
# found with the given value. Clock gates and macros end a path.
proc cone_registers {nets entry onward value found} {
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm $entry]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getId] $value
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next $onward] && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# Nets below a tree pin's instance, which it may never hang from
proc subtree_nets {inst} {
  set nets {}
  foreach pin {Y GCLK} {
    set output [$inst findITerm $pin]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    dict set nets [[$output getNet] getId] 1
    foreach iterm [tree_loads [$output getNet]] {
      set child [$iterm getInst]
      if {[is_buffer $child] || [string match ICG* [[$child getMaster] getName]]} {
        set nets [dict merge $nets [subtree_nets $child]]
      }
    }
  }
  return $nets
}

# Hangs a tree pin from the ungated net that brings its registers closest to wanted (ps),
# counting own (ps from the pin to its registers) and about 0.2 ps a um of wire to the net's
# driver, within reach um. Returns 1 when the pin moved.
proc retap {input own wanted candidates reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$input getAvgXY] -> x y
  set below [subtree_nets [$input getInst]]
  set best [$input getNet]
  set best_error [expr {abs([clock_pin_arrival $input] + $own - $wanted)}]
  foreach candidate $candidates {
    lassign $candidate net arrival driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance > $reach || [dict exists $below [$net getId]]} {
      continue
    }
    set error [expr {abs($arrival + 0.2 * $distance + $own - $wanted)}]
    if {$error < $best_error - 5.0} {
      set best $net
      set best_error $error
    }
  }
  return [move_to $input $best]
}

# The input budgets count from a register at the mean arrival. A register at an input pin
# shares little of its clock path with that one, so the 5% derates on the rest cost about a
# tenth of the latency in hold. Gates and leaf drivers whose registers are mostly port
# registers are hung where those registers come at the given fraction of the mean arrival
# (inputs) or at the mean (outputs). Registers on port paths must stay within 5% of the
# period of the mean, so the fraction is kept well inside that window.
proc aim_port_registers {fraction reach} {
  set ports [port_registers]
  lassign [register_sides [clock_gate_insts]] gated free
  set mean [mean_arrival [concat $gated $free]]
  set ungated {}
  foreach net [ungated_nets [clock_root]] {
    dict set ungated [$net getId] 1
  }
  set candidates [tap_candidates]
  set moved 0
  set aimed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_bank_* [$inst getName]]} {
      continue
    }
    if {[string match ICG* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      set input [$inst findITerm CLK]
      set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[is_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL"
              && [[$inst findITerm Y] getNet] ne "NULL"
              && [dict exists $ungated [[[$inst findITerm A] getNet] getId]]} {
      set input [$inst findITerm A]
      set sinks [tree_loads [[$inst findITerm Y] getNet]]
    } else {
      continue
    }
    set at_ports 0
    set at_inputs 0
    foreach iterm $sinks {
      set id [[$iterm getInst] getId]
      if {[dict exists $ports $id]} {
        incr at_ports
        incr at_inputs [dict get $ports $id]
      }
    }
    if {!$at_ports || $at_ports * 2 < [llength $sinks]} {
      continue
    }
    set wanted [expr {$at_inputs * 2 >= $at_ports ? $fraction * $mean : $mean}]
    set own [expr {[mean_arrival $sinks] - [clock_pin_arrival $input]}]
    incr aimed
    incr moved [retap $input $own $wanted $candidates $reach]
  }
  puts [format "Clock ports: %d of %d drivers of port registers moved, inputs toward %.0f%% of %.1f ps" \
    $moved $aimed [expr {100 * $fraction}] $mean]
}

# The list macros need 50 ps of hold on their write pins, from registers a gate or two away,
# so their buffers move up toward the given fraction of the mean arrival
proc lead_macro_buffers {fraction} {
  lassign [register_sides [clock_gate_insts]] gated free
  set mean [mean_arrival [concat $gated $free]]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set own [expr {[clock_pin_arrival [lindex [tree_loads [[$inst findITerm Y] getNet]] 0]] - \
                   [clock_pin_arrival $input]}]
    incr moved [move_to $input [tap_on_path $input [expr {$fraction * $mean - $own}]]]
  }
  puts "Clock lead: $moved list macro buffers moved"
}

proc balance_top_clock {detached} {
  global clock_pin_lead clock_macro_lead clock_tap_reach
  buffer_clock_port
  set drivers [drive_bank_clocks $detached]
  detailed_placement
  update_clock_timing
  balance_clock_gates
  for {set round 0} {$round < 3} {incr round} {
    set resized [size_leaf_drivers]
    update_clock_timing
    puts "Clock balance: $resized leaf drivers sized up or split"
  }
  report_clock_groups tree

  # Port registers and list macros first, since they move the top's mean, then the banks
  aim_port_registers $clock_pin_lead $clock_tap_reach
  lead_macro_buffers $clock_macro_lead
  update_clock_timing

  # The banks aim at the mean arrival of the top's registers
  set target [top_register_mean]
  set delays [lmap buffer $drivers {bank_driver_delay $buffer}]
  set candidates [tap_candidates]
  foreach buffer $drivers own $delays {
    attach_bank_driver $buffer $own $target $candidates
    puts [format "Clock balance: %s from %s, %.1f ps through it" [$buffer getName] \
      [[[$buffer findITerm A] getNet] getName] $own]
  }
  update_clock_timing
  tune_bank_clocks {} {detailed_placement; update_clock_timing}
  detailed_placement
  update_clock_timing
  report_clock_groups balanced
  report_clock_balance balanced

  order_scan_chains
}

# Midway between early and late at the balance corner, as the banks' pins are timed
proc top_register_mean {} {
  global balance_corner
  lassign [register_sides [clock_gate_insts]] gated free
  set total 0.0
  set count 0
  foreach iterm [concat $gated $free] {
    set arrival [corner_arrival $iterm $balance_corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$total / $count}
}

# Once the tree is globally routed, its arrivals come close to the routed ones: 479 ps
# against 489 ps routed on the fourth pass, where placement had estimated 447 ps. The leaf
# drivers and the port registers are aimed again on those routes, then the banks
# (tune_bank_clocks), and groute.tcl routes the nets that changed.
proc rebalance_top_clock {} {
  global clock_pin_lead clock_tap_reach
  report_clock_balance routed
  set resized [size_leaf_drivers]
  puts "Clock balance: $resized leaf drivers sized up or split on the global routes"
  aim_port_registers $clock_pin_lead $clock_tap_reach
}

# Each bank's registers are brought to the top's mean: a chain of delay buffers after the
# bank's driver for the coarse part, and the size of the buffer at the bank's pin for the
# rest. The chain stands beside the pin and leaves the long net into the driver as it is,
# so the arrivals there stay valid while the chain is tuned.
set bank_delay_buffer BUFx4_ASAP7_75t_L
set bank_delay_limit 8

proc bank_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_bank_\d+$} [$inst getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}

# The driver's chain, in order from the driver to the bank's pin
proc bank_delay_chain {buffer} {
  set chain {}
  set inst $buffer
  while {1} {
    set loads [tree_loads [[$inst findITerm Y] getNet]]
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match [$buffer getName]_delay_* [$next getName]]} {
      return $chain
    }
    lappend chain $next
    set inst $next
  }
}

proc bank_pin_driver {buffer} {
  set chain [bank_delay_chain $buffer]
  expr {[llength $chain] ? [lindex $chain end] : $buffer}
}

proc bank_gap {buffer target} {
  global bank_clock_insertion balance_corner
  set pin [lindex [tree_loads [[[bank_pin_driver $buffer] findITerm Y] getNet]] 0]
  expr {[corner_arrival $pin $balance_corner] + $bank_clock_insertion - $target}
}

proc add_bank_delay {buffer} {
  global bank_delay_buffer
  set block [ord::get_db_block]
  set number 0
  while {[$block findInst [$buffer getName]_delay_$number] ne "NULL"} {
    incr number
  }
  set name [$buffer getName]_delay_$number
  set last [bank_pin_driver $buffer]
  set output [[$last findITerm Y] getNet]
  set pin [lindex [tree_loads $output] 0]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $bank_delay_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pin disconnect
  [$delay findITerm A] connect $output
  [$delay findITerm Y] connect $net
  $pin connect $net
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
}

# Rounds of whole buffers, then the size at the pin. Every edit, a size tried included,
# comes between the scripts begin and refresh (which legalizes the cells and estimates
# their wires again), since an edited net has no wires until then and its arrivals are far
# off. On global routes a swap outside the incremental window also leaves the estimator
# inconsistent, and the repair after it stops (EST-0104).
proc tune_bank_clocks {begin refresh} {
  global bank_delay_limit
  set step 24.0
  for {set round 0} {$round < 4} {incr round} {
    set target [top_register_mean]
    set edits {}
    foreach buffer [bank_drivers] {
      set gap [bank_gap $buffer $target]
      set length [llength [bank_delay_chain $buffer]]
      set count [expr {max(-$length, min(round(-$gap / $step), $bank_delay_limit - $length))}]
      puts [format "Clock balance: round %d, %s at %+.1f ps, %+d delay buffers" $round [$buffer getName] $gap $count]
      if {$count != 0} {
        lappend edits $buffer $count
      }
    }
    if {![llength $edits]} {
      break
    }
    uplevel #0 $begin
    foreach {buffer count} $edits {
      for {set added 0} {$added < $count} {incr added} {
        add_bank_delay $buffer
      }
      for {set removed 0} {$removed < -$count} {incr removed} {
        bypass_buffer [lindex [bank_delay_chain $buffer] end]
      }
    }
    uplevel #0 $refresh
  }

  set target [top_register_mean]
  set sizes {BUFx24 BUFx12 BUFx8 BUFx4}
  foreach buffer [bank_drivers] {
    set last [bank_pin_driver $buffer]
    set best ""
    foreach size $sizes {
      uplevel #0 $begin
      $last swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
      uplevel #0 $refresh
      set gap [bank_gap $buffer $target]
      if {$best eq "" || abs($gap) < abs($best_gap)} {
        set best $size
        set best_gap $gap
      }
    }
    uplevel #0 $begin
    $last swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_L]
    uplevel #0 $refresh
    puts [format "Clock balance: %s, %d delay buffers, %s at the pin, bank registers %+.1f ps from the top's mean of %.1f ps" \
      [$buffer getName] [llength [bank_delay_chain $buffer]] $best $best_gap $target]
  }
}

# Figures of the balance: the top's mean, each bank's registers against it, and the port
# registers against the window of 5% of the period around the mean
proc report_clock_balance {label} {
  global balance_corner bank_clock_insertion
  set mean [top_register_mean]
  set banks {}
  foreach buffer [bank_drivers] {
    set pin [lindex [tree_loads [[[bank_pin_driver $buffer] findITerm Y] getNet]] 0]
    lappend banks [format "%s %+.1f" [[$pin getInst] getName] \
      [expr {[corner_arrival $pin $balance_corner] + $bank_clock_insertion - $mean}]]
  }
  set window [expr {0.05 * 1176.0}]
  set block [ord::get_db_block]
  set low ""
  set high ""
  set outside 0
  set outliers {}
  set count 0
  dict for {id input} [port_registers] {
    set iterm ""
    foreach candidate [[odb::dbInst_getInst $block $id] getITerms] {
      if {[[$candidate getMTerm] getSigType] eq "CLOCK"} {
        set iterm $candidate
      }
    }
    set arrival [expr {$iterm eq "" ? "" : [corner_arrival $iterm $balance_corner]}]
    if {$arrival eq ""} {
      continue
    }
    set offset [expr {$arrival - $mean}]
    set low [expr {$low eq "" ? $offset : min($low, $offset)}]
    set high [expr {$high eq "" ? $offset : max($high, $offset)}]
    if {abs($offset) > $window} {
      incr outside
      lappend outliers [list $offset [[odb::dbInst_getInst $block $id] getName]]
    }
    incr count
  }
  puts [format "Clock %s: top mean %.1f ps at %s; banks %s; port registers %+.1f to %+.1f ps, %d of %d outside %.1f" \
    $label $mean $balance_corner [join $banks ", "] $low $high $outside $count $window]
  foreach outlier [lrange [lsort -real -decreasing -index 0 [lmap entry $outliers {
      list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 9] {
    puts [format "Clock %s: port register %s at %+.1f ps" $label [lindex $outlier 2] [lindex $outlier 1]]
  }
}

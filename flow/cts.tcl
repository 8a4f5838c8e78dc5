# Clock tree of either level, then setup and hold repair at SS and FF: writes 6_cts
source flow/common.tcl
source flow/$level/settings.tcl

read_platform_corners
read_checkpoint 5_dplace.odb
read_flow_sdc
set_flow_parasitics
estimate_parasitics -placement

set stage_summary $reports_dir/stages_cts.txt
close [open $stage_summary w]
set block [ord::get_db_block]
source flow/clock_gates.tcl
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
}

# The tree builder gives macros a tree of their own, clocked well ahead of the registers.
# Their clock pins come off the net here, and each macro gets a leaf buffer of its own
# on the register tree below.
# At the top the banks come off as well, for drivers of their own after the tree.
set driven_macros [expr {$level eq "rob_top" ? $bank_clock_masters : {}}]
set detached {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $cts_leaf_macros && $master ni $driven_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      if {$master in $driven_macros} {
        dict lappend banks $inst $iterm [$iterm getNet]
      } else {
        dict lappend detached $inst $iterm [$iterm getNet]
      }
      $iterm disconnect
    }
  }
}

if {$level eq "rob_top"} {
  split_clock_gates $cts_gate_span
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Leaf nets of the tree: reached through tree buffers only, loading registers or clock gates
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      set sinks 1
    } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The macro's buffer hangs from the parent of the nearest leaf, beside the leaf buffers
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $cts_macro_buffer]
set number 0
dict for {inst pins} $detached {
  set x 0
  set y 0
  set root ""
  foreach {iterm net} $pins {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    set root $net
  }
  set count [expr {[llength $pins] / 2}]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  set nearest ""
  foreach leaf [lsort -unique [tree_leaves $root]] {
    lassign [[net_driver $leaf] getAvgXY] -> leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the clock tree for [$inst getName]"
  }
  set parent [[[[net_driver $nearest] getInst] findITerm A] getNet]

  set name clkbuf_macro_$number
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach {iterm root} $pins {
    $iterm connect $net
  }
  puts [format "Macro clock: %s from %s, beside the leaf %s %.1f um away" [$inst getName] \
    [$parent getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr number
}
detailed_placement

estimate_parasitics -placement
if {$level eq "rob_top"} {
  balance_top_clock $banks
  detailed_placement
} else {
  balance_clock_gates
}

# Port budgets now follow the tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_corners cts_tree

repair_timing -setup -setup_margin $repair_setup_margin
estimate_parasitics -placement
report_corners cts_setup

repair_hold $repair_hold_margin $repair_hold_buffer_pct
estimate_parasitics -placement
report_corners cts_hold

detailed_placement
check_placement
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints
report_stage cts
report_corners cts
write_db $level_dir/6_cts.odb

# Shared setup and procedures for the OpenROAD stages

set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set level_dir $build_dir/$level
set reports_dir $level_dir/reports
file mkdir $reports_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/$level/flow.sdc"}]

# The bank's own views, for the top
set bank_abstract_dir [expr {[info exists ::env(BANK_ABSTRACT_DIR)] ? $::env(BANK_ABSTRACT_DIR) : "$build_dir/rob_bank/abstract"}]

# Cells that the resizer must not pick: the platform's weak cells, DFFHQx4 (no scan
# twin), the flops and gates that synthesis left out on purpose
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG* SDFL*}

set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc read_platform_lefs {} {
  global platform_dir level bank_abstract_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $platform_dir/lef/fakeregfile_32x46.lef
  if {$level eq "rob_top"} {
    read_lef $bank_abstract_dir/rob_bank.lef
  }
}

# One corner a session: SS, TT or FF. With scene set, the views go to that scene only.
proc read_platform_libs {corner {scene ""}} {
  global platform_dir level bank_abstract_dir vt_tags vt_names
  set lib_dir $platform_dir/lib/NLDM
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    read_liberty {*}$option $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The fakeregfiles have a typical view only; the SDC derates it
  read_liberty {*}$option $lib_dir/fakeregfile_64x64.lib
  read_liberty {*}$option $lib_dir/fakeregfile_32x46.lib
  if {$level eq "rob_top"} {
    read_liberty {*}$option $bank_abstract_dir/rob_bank_$corner.lib
  }
}

proc read_platform {{corner SS}} {
  read_platform_lefs
  read_platform_libs $corner
}

# Setup at SS and hold at FF in one session, from the clock tree on
set repair_corners {SS FF}

proc read_platform_corners {} {
  global repair_corners
  read_platform_lefs
  define_corners {*}$repair_corners
  foreach corner $repair_corners {
    read_platform_libs $corner $corner
  }
}

proc read_synth_netlist {} {
  global level level_dir flow_dont_use
  read_verilog $level_dir/1_synth.v
  link_design $level
  set_dont_use $flow_dont_use
}

# A stage's input: a checkpoint of this level
proc read_checkpoint {name} {
  global level_dir flow_dont_use
  read_db $level_dir/$name
  set_dont_use $flow_dont_use
}

proc set_flow_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The platform's clock wire estimate is M2-like; the tree is routed on M5
  set_wire_rc -clock -layer M5
}

# Reads the SDC and fails on any object query that matched nothing
proc read_flow_sdc {{sdc ""}} {
  global flow_sdc
  if {$sdc eq ""} {
    set sdc $flow_sdc
  }
  if {![file exists $sdc]} {
    error "SDC $sdc not found"
  }

  set ::flow_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_raw_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_raw_QUERY {*}$args]
      if {[llength $found] == 0} {
        lappend ::flow_unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_raw_$query ::$query
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
  if {[llength $::flow_unmatched]} {
    foreach query $::flow_unmatched {
      puts "SDC query matched nothing: $query"
    }
    error "$sdc: [llength $::flow_unmatched] object queries matched nothing"
  }
}

proc check_constraints {} {
  global reports_dir
  set report $reports_dir/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "check_setup found unconstrained endpoints, unclocked registers or loops (see $report)"
  }
}

# Macros inside the core, on the manufacturing grid, apart from one another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name at $corners lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  foreach problem $problems {
    puts "Illegal macro placement: $problem"
  }
  if {[llength $problems]} {
    error "[llength $problems] macro placement problems"
  }
}

# Every supply pin on a net of its kind, and every supply net whole
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach problem [lrange $problems 0 19] {
    puts "Supply pin: $problem"
  }
  if {[llength $problems]} {
    error "[llength $problems] supply pins are not connected to a supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "check_power_grid -net $net: $message"
    }
  }
}

proc cell_area_um2 {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# Share of standard cells in each threshold flavour
proc vt_shares {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  set shares {}
  dict for {tag count} $counts {
    dict set shares $tag [expr {$total ? 100.0 * $count / $total : 0.0}]
  }
  return $shares
}

# Setup slack, TNS, utilization and Vt shares of a stage, to the log and reports
proc report_stage {stage} {
  global reports_dir
  set worst [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
  set macro_area 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / pow([$block getDbUnitsPerMicron], 2)}]
    }
  }
  set cells [cell_area_um2]
  set utilization [expr {100.0 * ($cells + $macro_area) / $core_area}]
  set shares [vt_shares]
  set line [format "%-10s wns %8s ps  tns %10s ps  cells %9.1f um2  util %5.1f%%  LVT %4.1f%% RVT %4.1f%% SLVT %4.1f%%" \
    $stage $worst $tns $cells $utilization [dict get $shares L] [dict get $shares R] [dict get $shares SL]]
  puts $line
  set summary [expr {[info exists ::stage_summary] ? $::stage_summary : "$reports_dir/stages.txt"}]
  set handle [open $summary a]
  puts $handle $line
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/${stage}_worst_paths.txt
}

# A small picture of the layout, cells and macros without the supply grid
# Drawn wide because the viewer leaves out cells smaller than a pixel, which at the top's
# size is every standard cell; the run records keep a reduced copy.
proc save_layout_image {file} {
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
}

# Groups of at most size pins, by halving the longer side of their spread
proc cluster_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap pin $pins x $xs y $ys {list [expr {$wide ? $x : $y}] $pin}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [cluster_pins [lrange $sorted $half end] $size]]
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# Sinks of a net through its buffers; with remove set, the buffers and their nets go
proc fanout_sinks {net remove} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      lappend sinks $iterm
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$remove} {
      odb::dbInst_destroy $inst
    }
    if {$output ne "NULL"} {
      lappend sinks {*}[fanout_sinks $output $remove]
      if {$remove} {
        odb::dbNet_destroy $output
      }
    }
  }
  return $sinks
}

# A buffer tree by location: a leaf buffer at the centre of each group of sinks, and
# so on up to the net's driver. A port keeps a single buffer of its own.
proc build_fanout_tree {net master fanout prefix} {
  set block [ord::get_db_block]
  set sinks [fanout_sinks $net 1]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set level 0
  set from_port [llength [$net getBTerms]]
  while {[llength $sinks] > $fanout || ($from_port && [llength $sinks] > 1)} {
    set inputs {}
    set number 0
    foreach group [cluster_pins $sinks $fanout] {
      set name "${prefix}_${level}_$number"
      # A Verilog netlist cannot give a net and an instance one name
      set branch [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm Y] connect $branch
      set xs 0
      set ys 0
      foreach iterm $group {
        $iterm connect $branch
        lassign [$iterm getAvgXY] -> x y
        incr xs $x
        incr ys $y
      }
      $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr number
    }
    set sinks $inputs
    incr level
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $level
}

# The resizer strings repeaters in a line along a wide net (scan_en, the flush compare
# inputs, the reset), which costs hundreds of ps; such nets get trees by location instead.
# Clock nets are left to the tree builder.
proc build_fanout_trees {threshold fanout buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driven_by_buffer 0
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set driven_by_buffer 1
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$driven_by_buffer || $clocked} {
      continue
    }
    set count [llength [fanout_sinks $net 0]]
    if {$count > $threshold} {
      lappend wide [list $net $count]
    }
  }
  set number 0
  foreach entry $wide {
    lassign $entry net count
    set levels [build_fanout_tree $net $master $fanout fanout_tree_$number]
    puts "Fanout tree: [$net getName], $count sinks, $levels levels"
    incr number
  }
}

# Hold repair that stops at its buffer limit (RSZ-0060) leaves the misses it could not mend,
# which the stage reports show; the run goes on so that later stages can be judged
proc repair_hold {margin buffer_pct} {
  hold_cells_free
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_pct} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair stopped at its buffer limit: $message"
  }
  hold_cells_barred
}

# Delay cells that a level's settings free for hold repair alone (repair_hold_cells)
proc hold_cells_free {} {
  if {[info exists ::repair_hold_cells]} {
    unset_dont_use [get_lib_cells $::repair_hold_cells]
    puts "Hold repair: [llength [get_lib_cells $::repair_hold_cells]] delay cells freed"
  }
}

proc hold_cells_barred {} {
  if {[info exists ::repair_hold_cells]} {
    set_dont_use [get_lib_cells $::repair_hold_cells]
  }
}

# Setup and hold of each repair corner with the clock's insertion delay and skew, to the log
# and reports. Slacks in ps, worst and total.
proc report_corners {stage} {
  global reports_dir repair_corners
  set line [format "%-12s" $stage]
  foreach corner $repair_corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
    }
    append line [format "  %s setup %7s %9s hold %7s %9s" $corner {*}$figures]
    foreach clock [all_clocks] {
      if {[$clock is_propagated]} {
        append line [format " latency %5.1f" [mean_clock_arrival [get_name $clock] $corner]]
      }
    }
  }
  puts $line
  set summary [expr {[info exists ::stage_summary] ? $::stage_summary : "$reports_dir/stages.txt"}]
  set handle [open $summary a]
  puts $handle $line
  close $handle

  set file $reports_dir/${stage}_clock.txt
  close [open $file w]
  foreach corner $repair_corners {
    report_clock_latency -scenes $corner >> $file
    report_clock_skew -setup -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
  }
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/${stage}_hold_paths.txt
}

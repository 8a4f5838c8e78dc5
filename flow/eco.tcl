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
  lassign [repair_figures $::env(ECO_CHECK)] setup hold endpoints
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
    set reported [set $side]
    if {!(abs($fresh - $reported) <= $tolerance)} {
      lappend problems [format "worst %s slack %.1f ps in a fresh session, %.1f ps in the repair session" \
        $side [expr {$fresh * 1e12}] [expr {$reported * 1e12}]]
    }
  }
  if {$fresh_endpoints != $endpoints} {
    lappend problems "$fresh_endpoints timed endpoints in a fresh session, $endpoints in the repair session"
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
  # The bank is signed off and frozen with the ECO's first form, so the steps that came after
  # it apply at the top only; each is explained where it is used.
  set options [dict get {
    rob_bank {placement_estimates 0 early_incremental 0 setup_repair 1 hold_setup_margin 0 keep_swapped_wires 0
      keep_port_nets 0}
    rob_top {placement_estimates 1 early_incremental 1 setup_repair 0 hold_setup_margin 60 keep_swapped_wires 1
      keep_port_nets 1}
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

# The chosen database stands as the ECO's result until a pass of the router mends markers
file copy -force $level_dir/$database $level_dir/9_eco.odb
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

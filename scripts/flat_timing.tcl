# Flat timing of rob_top with the banks' own netlists and parasitics: sta -no_init -exit scripts/flat_timing.tcl

set script [file normalize [info script]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
proc setting_or {name fallback} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $fallback}
}
set out_dir [setting_or FLAT_OUT $build_dir/checks/flat_timing]
file mkdir $out_dir

# One session for each mode and corner, one after the other, so that a corner's
# views never mix with another's. The session's summary lines are passed on.
if {![info exists ::env(FLAT_MODE)]} {
  set threads [expr {min([setting_or FLAT_THREADS 4], 4)}]
  set failed 0
  foreach mode [setting_or FLAT_MODES {func shift}] {
    foreach corner [setting_or FLAT_CORNERS {SS TT FF}] {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(SIGNOFF_CORNER) $corner
      set log $out_dir/${mode}_$corner.log
      set start [clock seconds]
      set status [catch {exec sta -no_init -no_splash -threads $threads -exit $script >& $log}]
      set seconds [expr {[clock seconds] - $start}]

      set handle [open $log]
      set lines [split [read $handle] \n]
      close $handle
      set verdict 0
      foreach line $lines {
        if {[regexp {^(FIGURE|PASS|FAIL) } $line]} {
          puts $line
          if {[string match "PASS *" $line] || [string match "FAIL *" $line]} {
            set verdict 1
          }
        }
      }
      if {!$verdict} {
        puts "FAIL flat_${mode}_$corner: the session ended without a result, see $log"
        foreach line [lrange [lsearch -all -inline -regexp $lines {\S}] end-4 end] {
          puts "  $line"
        }
      }
      if {$status || !$verdict} {
        set failed 1
      }
      puts "flat_${mode}_$corner: $seconds s, log $log"
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER) ::env(SIGNOFF_CORNER)
  puts "flat_timing: [expr {$failed ? "FAIL" : "PASS"}]"
  exit $failed
}

set mode $::env(FLAT_MODE)
set corner [setting_or FLAT_CORNER SS]
# The corner for the constraints' macro derates
set ::env(SIGNOFF_CORNER) $corner
set name flat_${mode}_$corner
set report $out_dir/${mode}_$corner.txt

proc fail {problem} {
  puts "FAIL $::name: $problem"
  exit 1
}

# Inputs
set top_netlist [setting_or FLAT_TOP_NETLIST $build_dir/rob_top/6_final.v]
set top_spef [setting_or FLAT_TOP_SPEF $build_dir/rob_top/6_final.spef]
set bank_netlist [setting_or FLAT_BANK_NETLIST $build_dir/rob_bank/6_final.v]
set bank_spef [setting_or FLAT_BANK_SPEF $build_dir/rob_bank/6_final.spef]
# The delivered constraints by default, whose port references the top's own session
# resolved on the routed database. The source constraints take the mean arrival over every
# register that the session sees, the banks' included, and on the eighth pass that put the
# input edges 55 ps later at FF than in the top's own timing.
if {[info exists ::env(FLAT_SDC_DIR)] && $::env(FLAT_SDC_DIR) ne ""} {
  set sdc $::env(FLAT_SDC_DIR)/$mode.sdc
} else {
  set sdc $build_dir/handoff/rob_top_$mode.sdc
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

set lib_dir [setting_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
# The payload and list macros have only a typical view, which the SDC derates
lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib

set missing {}
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc {*}$libs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
if {[llength $missing]} {
  fail "cannot read [join $missing {, }]"
}

# Cells and netlists. The bank's module stands in for its abstract, which is not read.
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}
sta::redirect_string_begin
set link_failed [catch {
  read_verilog $top_netlist
  read_verilog $bank_netlist
  link_design rob_top
} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$link_failed} {
  fail "link: $message"
}

set unlinked {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf]} {
    incr leaves
    if {[$inst liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
    }
  }
}
foreach bank $banks {
  set inst [sta::find_instance $bank]
  if {$inst eq "NULL" || [$inst is_leaf] || [get_name [$inst cell]] ne "rob_bank"} {
    lappend unlinked "$bank is not a rob_bank module"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a cell: [join [lrange $unlinked 0 4] {; }]"
}

# Parasitics. The top's SPEF must come first: reading it replaces a net's whole network,
# while a bank's SPEF adds its port nets to the top nets they continue. A second read would
# add the banks' networks twice, so the SPEF is read once, before the SDC, which sets every
# load before its first timing update.
sta::redirect_string_begin
set spef_failed [catch {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
} message]
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
if {$spef_failed} {
  fail "read_spef: $message"
}
set warnings [regexp -all -line {^Warning} $spef_log]
if {$warnings} {
  fail "$warnings warnings while reading the SPEF files"
}

# Constraints, with every object query required to match. With the tree built, the SDC
# propagates the clock and takes its port budgets from the mean arrival on extracted wires.
set ::clock_tree_built 1
# The constraints' clock-arrival procedures, which the clock figures below use as well
source [setting_or SIGNOFF_SDC_LIBRARY /opt/signoff/sdc.tcl]
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::flat_raw_$query
  proc ::$query {args} [string map [list QUERY $query] {
    # sta_warn reads the calling frames as lists, which {*} would break
    set found [eval ::flat_raw_QUERY $args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set sdc_failed [catch {read_sdc $sdc} message]
foreach query $queries {
  rename ::$query {}
  rename ::flat_raw_$query ::$query
}
if {$sdc_failed} {
  fail "$sdc: $message"
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] SDC queries matched nothing: [join [lrange $unmatched 0 4] {; }]"
}

# The register that the port budgets count from
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text -> reference_name]} {
  set reference_pin [get_pins $reference_name]
  if {![llength $reference_pin]} {
    fail "$sdc: no pin $reference_name"
  }
} else {
  set reference_pin [lindex [at_mean_arrival clk] end]
  set reference_name [get_full_name $reference_pin]
}

# The banks' payload macros take the corner's derates from their own SDC, the same figures
# that the top's SDC gives its list macros
lassign [dict get {
  SS {1.47 0.90 1.76 1.96}
  TT {1.10 0.90 1.10 1.10}
  FF {1.10 0.72 1.10 1.12}
} $corner] macro_late macro_early macro_setup macro_hold
set_timing_derate -late $macro_late -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early $macro_early -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late $macro_setup -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early $macro_hold -cell_check [get_lib_cells */fakeregfile_64x64]

# Every driver of a net with loads annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> pin_name]} {
    # A driver without a net, or whose net has no load, needs no parasitics
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      lappend unannotated "$pin_name (not found again)"
      continue
    }
    if {[$pin net] eq "NULL"} {
      continue
    }
    set loaded 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        set loaded 1
      }
    }
    $pins finish
    if {$loaded} {
      lappend unannotated $pin_name
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S.*)$} $line -> pin_name]} {
    lappend unannotated "$pin_name (partly)"
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without parasitics: [join [lrange $unannotated 0 4] {; }]"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_check [string trim [sta::redirect_string_end]]

# Slack, in ns
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}
set figures {}
foreach {side min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  if {abs($worst) > 1e-3} {
    fail "no constrained $side path"
  }
  dict set figures $side [list $worst $total [sta::endpoint_violation_count $min_max]]
}

# Clock insertion delay at the registers, in the top and in the banks, and the skew between
# the earliest and the latest, in ps
set arrivals {top {} banks {}}
foreach pattern {SDFH* DFFH*} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    set pin [sta::find_pin "[get_full_name $cell]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "register [get_full_name $cell] has no CLK pin"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $times]} {
      fail "no clock reaches [get_full_name $cell]"
    }
    set part [expr {[string match u_bank* [get_full_name $cell]] ? "banks" : "top"}]
    # {clock {corner seconds}}, with one clock and the session's one corner
    set seconds [lindex [dict values [lindex [dict values $times] 0]] 0]
    dict lappend arrivals $part [sta::time_sta_ui $seconds]
  }
}
set clock_lines {}
dict set arrivals all [concat [dict get $arrivals top] [dict get $arrivals banks]]
dict for {part values} $arrivals {
  if {![llength $values]} {
    fail "no register found in the $part"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  lappend clock_lines [format "clock at %-5s %6d registers  insertion %6.1f to %6.1f ps, mean %6.1f  skew %6.1f ps" \
    $part [llength $values] $low $high $mean [expr {$high - $low}]]
  puts [format "FIGURE flat_clock_insertion_%s_%s_%s_ps %.1f" $part $mode $corner $mean]
  puts [format "FIGURE flat_clock_skew_%s_%s_%s_ps %.1f" $part $mode $corner [expr {$high - $low}]]
}

# Worst slack of the paths that each kind of macro launches or captures, in ns. Both kinds
# have a typical view only, so these figures rest on its derates.
set macro_lines {}
foreach {kind master} {payload fakeregfile_64x64 list fakeregfile_32x46} {
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {![llength $macros]} {
    fail "no $master instance found"
  }
  foreach {side min_max} {setup max hold min} {
    set worst ""
    foreach direction {-from -to} {
      foreach path [find_timing_paths $direction $macros -path_delay $min_max -group_path_count 1] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
      }
    }
    if {$worst eq ""} {
      fail "no $side path launched or captured by a $master"
    }
    puts "FIGURE flat_macro_${kind}_${side}_slack_${mode}_${corner}_ns [ns $worst]"
    lappend macro_lines [format "%-7s macros (%s) %-5s worst slack %8s ns, %s" $kind $master $side [ns $worst] $where]
  }
}

set handle [open $report w]
puts $handle "Flat timing of rob_top, mode $mode, corner $corner"
puts $handle "top $top_netlist, $top_spef"
puts $handle "banks [join $banks {, }] from $bank_netlist, $bank_spef"
puts $handle "$leaves leaf instances, SDC $sdc"
puts $handle "port budgets from $reference_name"
puts $handle ""
puts $handle [join $clock_lines \n]
puts $handle ""
puts $handle [join $macro_lines \n]
puts $handle ""
dict for {side values} $figures {
  lassign $values worst total count
  puts $handle [format "%-6s worst slack %8s ns  TNS %10s ns  violating endpoints %d" $side [ns $worst] [ns $total] $count]
}
puts $handle ""
close $handle
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

# Unconstrained endpoints, unclocked registers and loops leave paths out of the slack above
set problems {}
if {$setup_check ne ""} {
  set handle [open $report a]
  puts $handle "\ncheck_setup\n$setup_check"
  close $handle
  set lines [split $setup_check \n]
  lappend problems "check_setup: [join [lsearch -all -inline $lines {Warning*}] { }]"
}
dict for {side values} $figures {
  lassign $values worst total count
  puts "FIGURE flat_${side}_slack_${mode}_${corner}_ns [ns $worst]"
  puts "FIGURE flat_${side}_tns_${mode}_${corner}_ns [ns $total]"
  if {$worst < 0} {
    lappend problems "$side slack [ns $worst] ns at $count endpoints"
  }
}
if {[llength $problems]} {
  fail "[join $problems {, }] (paths in $report)"
}
puts [format "PASS %s: setup %s ns, hold %s ns (paths in %s)" $name \
  [ns [lindex [dict get $figures setup] 0]] [ns [lindex [dict get $figures hold] 0]] $report]
exit 0

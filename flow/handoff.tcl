# Hand-off views of a routed level, one a session: VIEW lef (rob_top) or sdc (with MODE)
source flow/common.tcl
source scripts/port_timing.tcl
set view $::env(VIEW)
set handoff_dir $build_dir/handoff
set checks_dir $handoff_dir/checks
file mkdir $checks_dir

proc fail {message} {
  puts "Handoff: $message"
  error $message
}

# The notch is the die's corner under the hard placement blockage
proc find_notch {block} {
  set die [$block getDieArea]
  set notches {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $notches] != 1} {
    fail "expected one notch blockage in the die's northeast corner, found [llength $notches]"
  }
  return [lindex $notches 0]
}

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  expr {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1}
}

# The parts of a box outside the notch
proc outside_notch {box notch} {
  if {![overlaps $box $notch]} {
    return [list $box]
  }
  lassign $box x0 y0 x1 y1
  lassign $notch nx0 ny0 nx1 ny1
  set parts {}
  if {$y0 < $ny0} {
    lappend parts [list $x0 $y0 $x1 $ny0]
  }
  if {$ny1 < $y1} {
    lappend parts [list $x0 $ny1 $x1 $y1]
  }
  set low [expr {max($y0, $ny0)}]
  set high [expr {min($y1, $ny1)}]
  if {$x0 < $nx0} {
    lappend parts [list $x0 $low $nx0 $high]
  }
  if {$nx1 < $x1} {
    lappend parts [list $nx1 $low $x1 $high]
  }
  return $parts
}

proc lef_box {coordinates} {
  lmap value $coordinates {expr {round($value * 1000)}}
}

if {$view eq "lef"} {
  read_platform_lefs
  read_db $level_dir/6_final.odb
  set block [ord::get_db_block]
  if {[$block getDbUnitsPerMicron] != 1000} {
    fail "the LEF rewrite assumes 1000 database units a micron"
  }
  set notch [find_notch $block]
  set lef_file $handoff_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.full

  # The kit's technology LEF has no OVERLAP layer, so the L cannot be drawn as an outline.
  # The obstructions carry it instead: each layer's covers the die without the notch.
  set handle [open $lef_file.full]
  set lines [split [read $handle] \n]
  close $handle
  file delete $lef_file.full
  set written {}
  set inside_obs 0
  set layer ""
  set pins {}
  set pin ""
  set size ""
  set obstructions {}
  foreach line $lines {
    if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set size [lef_box [list $width $height]]
    }
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      dict set pins $pin {}
    }
    if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obs 1
    }
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer] && $inside_obs} {
      dict lappend obstructions $layer
    }
    if {[regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      set box [lef_box [list $x0 $y0 $x1 $y1]]
      if {$pin ne ""} {
        dict lappend pins $pin [list $layer $box]
      }
      if {$inside_obs} {
        foreach part [outside_notch $box $notch] {
          dict lappend obstructions $layer $part
          lappend written [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $part {expr {$value / 1000.0}}]]
        }
        continue
      }
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set inside_obs 0
    }
    lappend written $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $written \n]
  close $handle

  # Outline, every pin with its layer and shape, the obstructions on M1 to M7 and a free notch
  set die [$block getDieArea]
  set problems {}
  if {$size ne [list [$die dx] [$die dy]]} {
    lappend problems "SIZE $size is not the die's [$die dx] x [$die dy]"
  }
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name in {VDD VSS}} {
      continue
    }
    if {![dict exists $pins $name] || ![llength [dict get $pins $name]]} {
      lappend problems "pin $name has no shape"
      continue
    }
    set drawn {}
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        lappend drawn [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    if {[lsort $drawn] ne [lsort [dict get $pins $name]]} {
      lappend problems "pin $name: [dict get $pins $name] in the LEF, $drawn in the database"
    }
    foreach shape [dict get $pins $name] {
      if {[overlaps [lindex $shape 1] $notch]} {
        lappend problems "pin $name reaches into the notch"
      }
    }
  }
  set die_area [expr {double([$die dx]) * [$die dy]}]
  lassign $notch nx0 ny0 nx1 ny1
  set l_area [expr {$die_area - double($nx1 - $nx0) * ($ny1 - $ny0)}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
      lappend problems "no obstruction on $layer"
      continue
    }
    set area 0.0
    foreach box [dict get $obstructions $layer] {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
      if {[overlaps $box $notch]} {
        lappend problems "obstruction on $layer reaches into the notch"
      }
    }
    if {$area != $l_area} {
      lappend problems [format "obstructions on %s cover %.1f um2, the L %.1f um2" $layer [expr {$area / 1e6}] [expr {$l_area / 1e6}]]
    }
  }
  foreach problem [lrange $problems 0 19] {
    puts "Handoff LEF: $problem"
  }
  if {[llength $problems]} {
    file rename -force $lef_file $lef_file.bad
    fail "[llength $problems] problems in $lef_file"
  }
  puts [format "Handoff LEF: %d pins, obstructions on %s, notch %.3f %.3f to %.3f %.3f um kept free" \
    [dict size $pins] [join [dict keys $obstructions] { }] {*}[lmap value $notch {expr {$value / 1000.0}}]]

} elseif {$view eq "sdc"} {
  set mode $::env(MODE)
  set sdc constraints/$level/$mode.sdc

  # The reference register is resolved once for every corner, so one SDC a mode serves all three
  set corners {SS TT FF}
  read_platform_lefs
  define_corners {*}$corners
  foreach corner $corners {
    read_platform_libs $corner $corner
  }
  read_db $level_dir/6_final.odb

  # The SDC picks its reference register on the extracted wires, and the SPEF is read again
  # after it, since a load set after the parasitics is timed wrongly until then
  set ::clock_tree_built 1
  foreach pass {before after} {
    foreach corner $corners {
      read_spef -corner $corner $level_dir/6_final.spef
    }
    if {$pass eq "before"} {
      read_flow_sdc $sdc
    }
  }

  # What the constraints' clock references resolved to
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set pin [sta::get_full_name $::clock_arrival::chosen($key)]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      fail "clock $clock has two reference registers, [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
  }

  # The source line goes, and each use of the budget words takes the clock and pin they hold
  set handle [open $sdc]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set words {}
  set written {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> file] && [file tail $file] eq "sdc.tcl"} {
      lappend written "set_propagated_clock \[all_clocks\]" \
        "# Reference registers as the constraints resolved them on the routed database at [join $corners {, }]"
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
      if {![dict exists $references $clock]} {
        fail "$sdc: at_mean_arrival $clock gave no reference register on the routed database"
      }
      set pin [dict get $references $clock]
      set query [string map {\[ \\\[ \] \\\] * \\* ? \\?} $pin]
      if {[llength [get_pins -quiet $query]] != 1} {
        fail "the query for $pin does not find that pin alone"
      }
      dict set words $variable "-clock $clock -reference_pin \[get_pins {$query}\]"
      continue
    }
    dict for {variable value} $words {
      set line [string map [list "{*}\$$variable" $value] $line]
    }
    lappend written $line
  }

  # Nothing of the helper may remain
  set left {}
  foreach line $written {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    set unresolved [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}|^\s*source\s} $line]
    foreach {-> variable} [regexp -all -inline {\$(\w+)} $line] {
      if {[dict exists $words $variable]} {
        set unresolved 1
      }
    }
    if {$unresolved} {
      lappend left $line
    }
  }
  if {[llength $left]} {
    foreach line $left {
      puts "Handoff SDC: unresolved: $line"
    }
    fail "$sdc: [llength $left] lines still need the clock arrival helper"
  }
  set out $handoff_dir/${level}_$mode.sdc
  set handle [open $out w]
  puts $handle [join $written \n]
  close $handle
  dict for {clock pin} $references {
    puts "Handoff SDC: $out, clock $clock budgets from $pin"
  }

  set count [write_lines $checks_dir/${level}_${mode}_ports.txt [port_figures]]
  puts "Handoff SDC: $count port figures of the flow's constraints written"

  # check_setup's findings, which the delivered SDC's check holds to its own and to none
  set handle [open $checks_dir/${level}_${mode}_check_setup.txt w]
  puts $handle [join [lsort [setup_findings]] \n]
  close $handle
} else {
  fail "VIEW $view is not lef or sdc"
}

# Bank pins: every signal port on the north edge, on M5 tracks clear of the supply straps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer $pin_layer]

# Ports of a group, bus bits in index order
proc group_ports {patterns bits} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      if {[llength $bits] && ($index < [lindex $bits 0] || $index > [lindex $bits 1])} {
        continue
      }
      lappend found [list $index $name]
    }
    if {![llength $found]} {
      error "pin group pattern $pattern matches no port"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Free M5 tracks: a strap and its clearance block the tracks beneath it
set strap_width [expr {round([dict get $m5_strap -width] * $dbu)}]
set strap_spacing [expr {round([dict get $m5_strap -spacing] * $dbu)}]
set strap_pitch [expr {round([dict get $m5_strap -pitch] * $dbu)}]
set strap_offset [expr {round([dict get $m5_strap -offset] * $dbu)}]
set clearance [expr {round(0.072 * $dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set half_wire [expr {round(0.012 * $dbu)}]
set free_tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  set phase [expr {($x - [$core xMin] - $strap_offset) % $strap_pitch}]
  if {$phase < $pair_width + $clearance + $half_wire || $phase > $strap_pitch - $clearance - $half_wire} {
    continue
  }
  lappend free_tracks $x
}

# Spreads names evenly over the free tracks in [x0, x1]; an empty name leaves a gap
proc place_row {names x0 x1} {
  global free_tracks pin_min_tracks pin_layer pin_length die dbu
  set tracks {}
  foreach x $free_tracks {
    if {$x >= $x0 && $x <= $x1} {
      lappend tracks $x
    }
  }
  set count [llength $names]
  if {[llength $tracks] < $count * $pin_min_tracks} {
    error "[llength $tracks] free tracks between [expr {$x0 / double($dbu)}] and [expr {$x1 / double($dbu)}] um for $count pins"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set y [expr {([$die yMax] - round($pin_length * $dbu / 2.0)) / double($dbu)}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    if {$name eq ""} {
      continue
    }
    set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name $name -layer $pin_layer -force_to_die_boundary \
      -location [list [expr {$x / double($dbu)}] $y] -pin_size [list 0.024 $pin_length]
  }
}

# Segments: payload pins just inside each macro's pin column, the rest between them
set macro_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $payload_master} {
    set macro_width [[$inst getMaster] getWidth]
  }
}
set column_gap [expr {round(0.5 * $dbu)}]
set payload_span [expr {round($payload_pin_span * $dbu)}]
set west_start [expr {[$core xMin] + $macro_width + $column_gap}]
set east_end [expr {[$core xMax] - $macro_width - $column_gap}]
set segments [dict create \
  west [list $west_start [expr {$west_start + $payload_span}]] \
  middle [list [expr {$west_start + $payload_span + $column_gap}] [expr {$east_end - $payload_span - $column_gap}]] \
  east [list [expr {$east_end - $payload_span}] $east_end]]

set rows [dict create west {} middle {} east {}]
set placed {}
foreach {group segment patterns bits} $pin_groups {
  set names [group_ports $patterns $bits]
  set row [dict get $rows $segment]
  if {[llength $row]} {
    lappend row ""
  }
  dict set rows $segment [concat $row $names]
  lappend placed {*}$names
}
dict for {segment names} $rows {
  place_row $names {*}[dict get $segments $segment]
}

# Every signal port must come from the table
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports missing from the pin table: [lrange $missing 0 9]"
}
puts "Pins: [llength $placed] on $pin_layer along the north edge"

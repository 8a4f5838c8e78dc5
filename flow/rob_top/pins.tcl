# Pins from the edge table: ports found by prefix, ordered by lane, spread over the span's tracks.
# Sourced by the floorplan, which sets the outline, the notch corner and the strip.

# Edge: which die coordinate is fixed, its value, the span's two ends, and where the pin lies
# (the side of the edge that belongs to the block)
set pin_edges [dict create \
  south       [list y 0.0          0.0      $strip_x    up] \
  north       [list y $die_height  0.0      $notch_x    down] \
  west        [list x 0.0          0.0      $die_height right] \
  east        [list x $die_width   0.0      $notch_y    left] \
  notch_west  [list x $notch_x     $notch_y $die_height left] \
  notch_south [list y $notch_y     $notch_x $strip_x    down]]

# Every signal port belongs to exactly one table row
set claimed [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set owners {}
  foreach row $pin_rows {
    if {[string first [lindex $row 0] $name] == 0} {
      lappend owners [lindex $row 0]
    }
  }
  if {[llength $owners] != 1} {
    error "port $name matches [llength $owners] rows of $pins_table"
  }
  dict lappend claimed [lindex $owners 0] $name
}

set placed 0
foreach row $pin_rows {
  lassign $row prefix edge layers start end order
  if {![dict exists $claimed $prefix]} {
    error "no port starts with $prefix"
  }
  if {![dict exists $pin_edges $edge]} {
    error "unknown edge $edge for $prefix"
  }
  lassign [dict get $pin_edges $edge] axis fixed low high side

  # Lane: a bus of 8n bits gives n to each lane; narrower buses come first
  set widths [dict create]
  foreach name [dict get $claimed $prefix] {
    regexp {^([^\[]+)} $name -> base
    dict incr widths $base
  }
  set keyed {}
  foreach name [dict get $claimed $prefix] {
    set bit 0
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    if {$bit eq ""} {
      set bit 0
    }
    set width [dict get $widths $base]
    set lane -1
    if {$order eq "lane" && $width >= 8 && $width % 8 == 0} {
      set lane [expr {$bit / ($width / 8)}]
    }
    lappend keyed [list $lane $base $bit $name]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -dictionary -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # Span along the edge; a negative offset counts back from the far end
  set from [expr {$start < 0 ? $high + $start : $low + $start}]
  set to [expr {$end < 0 ? $high + $end : $low + $end}]
  if {$from < $low + $floorplan_corner_keepout - 1e-6 || $to > $high - $floorplan_corner_keepout + 1e-6 \
      || $from >= $to} {
    error "$prefix span $from to $to um does not fit edge $edge ($low to $high um)"
  }

  # Slots: every pins_track_step-th track of each layer in the span
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set direction [$layer getDirection]
    if {($axis eq "x" && $direction ne "HORIZONTAL") || ($axis eq "y" && $direction ne "VERTICAL")} {
      error "$layer_name runs the wrong way for edge $edge"
    }
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]
    set index 0
    foreach track $tracks {
      set position [expr {$track / double($dbu)}]
      if {$position >= $from && $position <= $to} {
        if {$index % $pins_track_step == 0} {
          lappend slots [list $position $layer_name [$layer getWidth]]
        }
        incr index
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $keyed]
  if {$count > [llength $slots]} {
    error "$prefix: $count pins, but $edge from $from to $to um has [llength $slots] slots"
  }

  # Even spread over the slots, in order
  set depth $pins_depth
  set offset [dict get {up 1 right 1 down -1 left -1} $side]
  set across [expr {$fixed + $offset * $depth / 2.0}]
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]]
    lassign $slot along layer_name width_dbu
    set width [expr {$width_dbu / double($dbu)}]
    set name [lindex $keyed $i 3]
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer_name -location [list $across $along] \
        -pin_size [list $depth $width]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $along $across] \
        -pin_size [list $width $depth]
    }
    incr placed
  }
  puts [format "pins %-8s %4d on %-11s %-6s %8.3f to %8.3f um, %5.2f pins/um" \
    $prefix $count $edge $layers $from $to [expr {$count / ($to - $from)}]]
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "placed $placed of $signal_ports signal ports"
}

# Pin file of a database: openroad -no_init -exit scripts/pin_file.tcl, with PIN_DB and PIN_FILE set

foreach name {PIN_DB PIN_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_file: $name is not set"
    exit 1
  }
}
set db_file $::env(PIN_DB)
set pin_file $::env(PIN_FILE)
if {![file readable $db_file]} {
  puts "pin_file: cannot read $db_file"
  exit 1
}
read_db $db_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  format %.4f [expr {$value / double($::dbu)}]
}

# Die and notch. The notch is the hard placement blockage in the die's northeast corner.
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == $die_x1 && [$box yMax] == $die_y1
      && [$box xMin] > $die_x0 && [$box yMin] > $die_y0} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Edges: the fixed axis and its value, the span along the other axis
set edges [list \
  south [list y $die_y0 $die_x0 $die_x1] \
  north [list y $die_y1 $die_x0 $die_x1] \
  west  [list x $die_x0 $die_y0 $die_y1] \
  east  [list x $die_x1 $die_y0 $die_y1]]
if {[llength $notch]} {
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  lappend edges notch_west [list x $notch_x0 $notch_y0 $notch_y1] \
    notch_south [list y $notch_y0 $notch_x0 $notch_x1]
  # The notch's edges take the die's north and east edges' place where they meet them
  dict set edges north [list y $die_y1 $die_x0 $notch_x0]
  dict set edges east [list x $die_x1 $die_y0 $notch_y0]
}

# One shape a pin, on exactly one edge
set problems {}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend problems "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x0 y0 x1 y1
  set found {}
  dict for {edge line} $edges {
    lassign $line axis fixed low high
    if {$axis eq "x"} {
      set touch [expr {$x0 <= $fixed && $x1 >= $fixed && $y0 >= $low && $y1 <= $high}]
    } else {
      set touch [expr {$y0 <= $fixed && $y1 >= $fixed && $x0 >= $low && $x1 <= $high}]
    }
    if {$touch} {
      lappend found $edge
    }
  }
  if {[llength $found] != 1} {
    lappend problems "$name at [um $x0] [um $y0] lies on [expr {[llength $found] ? [join $found { and }] : {no edge}}]"
    continue
  }
  set edge [lindex $found 0]
  set layer [$box getTechLayer]
  set along [expr {[lindex [dict get $edges $edge] 0] eq "x" ? $y0 + $y1 : $x0 + $x1}]
  lappend rows [list $edge $along [$layer getRoutingLevel] $name \
    [string tolower [$bterm getIoType]] [$layer getName] $corners]
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "pin_file: $problem"
  }
  puts "pin_file: [llength $problems] pins cannot be written"
  exit 1
}

# Order along each edge from its west or south end, the first pin 1; a tie goes to the lower layer
set rows [lsort -dictionary -index 3 $rows]
set rows [lsort -integer -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set lines {}
set counts [dict create]
foreach edge [dict keys $edges] {
  foreach row $rows {
    lassign $row row_edge along level name direction layer corners
    if {$row_edge ne $edge} {
      continue
    }
    lassign $corners x0 y0 x1 y1
    dict incr counts $edge
    lappend lines [join [list pin $name $direction $layer \
      [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] \
      [um $x0] [um $y0] [um $x1] [um $y1] $edge [dict get $counts $edge]]]
  }
}

set temporary $pin_file.part
set handle [open $temporary w]
puts $handle "# [$block getName] pins from $db_file (scripts/pin_file.tcl)"
puts $handle "die [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1]"
if {[llength $notch]} {
  puts $handle "notch [join [lmap value $notch {um $value}]]"
}
puts $handle "# pin name direction layer x y xmin ymin xmax ymax edge order"
puts $handle [join $lines \n]
close $handle
file rename -force $temporary $pin_file
puts "pin_file: [llength $lines] pins to $pin_file ([join [lmap {edge count} $counts {list $edge $count}] {, }])"

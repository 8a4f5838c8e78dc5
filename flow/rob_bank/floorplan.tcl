# Bank floorplan: fixed outline, payload macros in the north corners, taps, pins
source flow/common.tcl
source flow/$level/settings.tcl

read_platform SS
read_synth_netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
set payload_macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $payload_master} {
    lappend payload_macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $payload_macros] != 2} {
  error "expected two $payload_master instances, found [llength $payload_macros]"
}
set cell_area [cell_area_um2]

# The outline was fixed at RTL freeze from the netlist at 54% utilization. Width is in
# whole sites and height in pairs of rows, so that both rails end alike.
set site_width 0.054
set row_height 0.270
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / (2 * $row_height) - round($core_height / (2 * $row_height))) > 1e-6} {
  error "core $core_width x $core_height um is not whole sites by pairs of rows"
}
puts [format "Core %.3f x %.3f um: %.1f um2 of cells and %.1f um2 of macros fill %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Payload macros: half 0 in the north-west corner, half 1 in the north-east, pin columns
# facing the logic between them and read data toward the pin edge. The bottom is set so
# that the M4 pins land on M4 tracks (offset 0.012, pitch 0.048).
set core [$block getCoreArea]
set m4_offset [expr {round(0.012 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set payload_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $payload_macros]
foreach inst $payload_macros orient {R180 MX} side {west east} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set top_pin_center [expr {$height - round(0.108 * $dbu)}]
  set y [expr {[$core yMax] - $height}]
  set y [expr {$y - (($y + $top_pin_center - $m4_offset) % $m4_pitch)}]
  set x [expr {$side eq "west" ? [$core xMin] : [$core xMax] - $width}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Payload macro [$inst getName]: $side, $orient at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# Rows and taps; the macros touch the core's north and side edges, so no short rows are left
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

source flow/$level/pins.tcl

check_macros
write_db $level_dir/2_floorplan.odb

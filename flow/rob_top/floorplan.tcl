# rob_top floorplan: outline, bank cluster, list macros, notch keep-out, rows, taps and pins
source flow/common.tcl
source flow/rob_top/settings.tcl
if {[info exists ::env(TOP_VARIANT)] && $::env(TOP_VARIANT) ne ""} {
  source flow/rob_top/settings_$::env(TOP_VARIANT).tcl
}

read_platform SS
read_synth_netlist

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Pin table
set handle [open $pins_table]
set header [split [string trim [gets $handle]] ,]
if {$header ne {interface edge layers start end order}} {
  error "$pins_table: unexpected header '$header'"
}
set pin_rows {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend pin_rows [split [string trim $line] ,]
  }
}
close $handle

proc edge_reach {rows edge} {
  set reach 0.0
  foreach row $rows {
    if {[lindex $row 1] eq $edge} {
      set reach [expr {max($reach, [lindex $row 4])}]
    }
  }
  return $reach
}

# Bank cluster from the abstract's size
set banks [instances_of $floorplan_bank_master]
if {[llength $banks] != 4} {
  error "expected 4 instances of $floorplan_bank_master, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $floorplan_site]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set column_x [list [snap_up $floorplan_margin_x $floorplan_bank_grid_x]]
lappend column_x [snap_up [expr {[lindex $column_x 0] + $bank_width + $floorplan_bank_channel}] $floorplan_bank_grid_x]
set row_y [list [snap_up $floorplan_margin_y $row_height]]
lappend row_y [snap_up [expr {[lindex $row_y 0] + $bank_height + $floorplan_bank_channel}] $row_height]
set channel_x [expr {[lindex $column_x 1] - [lindex $column_x 0] - $bank_width}]
set channel_y [expr {[lindex $row_y 1] - [lindex $row_y 0] - $bank_height}]
set cluster_x [expr {[lindex $column_x 1] + $bank_width}]
set cluster_y [expr {[lindex $row_y 1] + $bank_height}]

# Notch corner and outline; the notch's edges are sized by the pins they carry
set notch_x [snap_up [expr {$cluster_x + $floorplan_junction}] $floorplan_grid_x]
set notch_y [snap_up [expr {$cluster_y + $floorplan_junction}] $floorplan_grid_y]
set need_height [expr {$notch_y + [edge_reach $pin_rows notch_west] + $floorplan_corner_keepout}]
set need_width [expr {($notch_x + [edge_reach $pin_rows notch_south] + $floorplan_corner_keepout) \
  / (1.0 - $floorplan_strip_fraction)}]
set need_width [snap_up $need_width $floorplan_grid_x]
set need_height [snap_up $need_height $floorplan_grid_y]
if {[llength $floorplan_outline] == 2} {
  lassign $floorplan_outline die_width die_height
  if {$die_width < $need_width - 1e-6 || $die_height < $need_height - 1e-6} {
    error "outline $die_width x $die_height is smaller than the derived $need_width x $need_height"
  }
} else {
  set die_width $need_width
  set die_height $need_height
}
set strip_width [expr {$floorplan_strip_fraction * $die_width}]
set strip_x [expr {$die_width - $strip_width}]

# Die is the bounding box. The core is the L, held off the notch by the same margins as
# off the die's edges, so that no row and no rail along a row's edge reaches into it.
set left $floorplan_margin_x
set bottom $floorplan_margin_y
set right [expr {$die_width - $floorplan_margin_x}]
set top [expr {$die_height - $floorplan_margin_y}]
set inner_x [expr {$notch_x - $floorplan_margin_x}]
set inner_y [expr {$notch_y - $floorplan_margin_y}]
initialize_floorplan -site $floorplan_site \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $left $bottom $right $bottom $right $inner_y $inner_x $inner_y \
    $inner_x $top $left $top]
source $platform_dir/openRoad/make_tracks.tcl

# Banks
foreach {name slot} $floorplan_banks {
  lassign $slot column row orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $floorplan_bank_master} {
    error "bank $name not found"
  }
  $inst setOrient $orient
  $inst setLocation [to_dbu [lindex $column_x $column]] [to_dbu [lindex $row_y $row]]
  $inst setPlacementStatus FIRM
}

# List macros in a row under the north edge, its east end a pin-register strip from the notch
set lists [instances_of $floorplan_list_master]
if {[llength $lists] != 8} {
  error "expected 8 instances of $floorplan_list_master, found [llength $lists]"
}
set list_master [[lindex $lists 0] getMaster]
set list_width [expr {[$list_master getWidth] / double($dbu)}]
set list_height [expr {[$list_master getHeight] / double($dbu)}]
set list_y [snap_down [expr {$top - $floorplan_list_north_gap - $list_height}] 0.048]
set list_east [expr {$notch_x - $floorplan_list_east_gap}]
set count [llength $lists]
foreach inst $lists {
  incr count -1
  set x [snap_down [expr {$list_east - $list_width - $count * $floorplan_list_pitch}] $site_width]
  $inst setOrient $floorplan_list_orient
  $inst setLocation [to_dbu $x] [to_dbu $list_y]
  $inst setPlacementStatus FIRM
}

# Notch keep-out: cells, every routing layer
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer $floorplan_notch_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]
}

# Strips along the notch's edges on the layers that run parallel to each edge. The router
# puts vias on the last track beside an obstruction, and their enclosures on the crossing
# layer came within 13 to 61 nm of it, under the 72 nm that wide metal needs. With these
# strips the last parallel track stands off, and only crossing wires and the pins meet the
# notch.
set strip [expr {$floorplan_notch_parallel_strip}]
foreach layer $floorplan_notch_layers {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set box [list [expr {$notch_x - $strip}] $notch_y $notch_x $die_height]
  } else {
    set box [list $notch_x [expr {$notch_y - $strip}] $die_width $notch_y]
  }
  odb::dbObstruction_create $block $tech_layer {*}[lmap value $box {to_dbu $value}]
}

# Ties, one per load. The new ties stand on their loads' pins, some inside macros, so they
# are left unplaced for global placement (the grid check would count them as cut off).
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# Rows around the macros, taps
tapcell -distance 25 -tapcell_master $floorplan_tap_master -endcap_master $floorplan_tap_master \
  -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo

source flow/rob_top/pins.tcl

check_macros

# Floorplan figures
set cell_area [cell_area_um2]
set lists_area [expr {8 * $list_width * $list_height}]
set top_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y) \
  - 4 * $bank_width * $bank_height}]
set lines {}
lappend lines [format "outline         %8.3f x %8.3f um (derived minimum %8.3f x %8.3f)" \
  $die_width $die_height $need_width $need_height]
lappend lines [format "bank            %8.3f x %8.3f um" $bank_width $bank_height]
lappend lines [format "channels        %8.3f um (x) %8.3f um (y)" $channel_x $channel_y]
lappend lines [format "cluster corner  %8.3f %8.3f um" $cluster_x $cluster_y]
lappend lines [format "notch           %8.3f %8.3f to %8.3f %8.3f um" $notch_x $notch_y $die_width $die_height]
lappend lines [format "notch edges     %8.3f um (west) %8.3f um (south, west of the strip)" \
  [expr {$die_height - $notch_y}] [expr {$strip_x - $notch_x}]]
lappend lines [format "east strip      %8.3f um, from x = %8.3f" $strip_width $strip_x]
lappend lines [format "hub A           %8.3f um tall, hub B %8.3f um wide" \
  [expr {$die_height - $cluster_y}] [expr {$die_width - $cluster_x}]]
lappend lines [format "top's own area  %8.1f um2 outside the banks, cells %8.1f um2, list macros %6.1f um2, %4.1f%%" \
  $top_area $cell_area $lists_area [expr {100.0 * ($cell_area + $lists_area) / $top_area}]]
set handle [open $reports_dir/floorplan.txt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle

write_db $level_dir/2_floorplan.odb

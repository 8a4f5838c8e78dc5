# Placement of either level: PLACE_STEP global writes 4_gplace, detail writes 5_dplace
source flow/common.tcl
source flow/$level/settings.tcl
set step $::env(PLACE_STEP)

read_platform SS

# Stage summary of this step
set stage_summary $reports_dir/stages_$step.txt
close [open $stage_summary w]

if {$step eq "global"} {
  read_checkpoint 3_pdn.odb
  read_flow_sdc
  set_flow_parasitics
  check_constraints
  check_macros
  check_supply_pins

  # Synthesis buffers go; the resizer buffers again from placement
  remove_buffers
  source flow/scan_swap.tcl

  # The routability mode estimates congestion with the global router's capacity
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  foreach {layer adjustment} $place_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # scan_en and the other wide nets get trees after stitching
  set_dont_touch [get_nets scan_en]
  global_placement -timing_driven -routability_driven -density $place_density
  estimate_parasitics -placement
  report_stage gplace_raw

  unset_dont_touch [get_nets scan_en]
  source flow/scan_stitch.tcl
  build_fanout_trees {*}$fanout_tree
  estimate_parasitics -placement
  check_constraints
  report_stage gplace
  write_db $level_dir/4_gplace.odb
  save_layout_image $reports_dir/gplace.png
} elseif {$step eq "detail"} {
  read_checkpoint 4_gplace.odb
  read_flow_sdc
  set_flow_parasitics
  estimate_parasitics -placement

  buffer_ports
  repair_design
  estimate_parasitics -placement
  report_stage repair_design

  repair_timing -setup
  estimate_parasitics -placement
  report_stage repair_timing
  set slvt [dict get [vt_shares] SL]
  if {$slvt > $max_slvt_pct} {
    error [format "SLVT share %.1f%% is over the %.0f%% planned" $slvt $max_slvt_pct]
  }

  detailed_placement
  global_connect
  check_placement
  check_supply_pins
  estimate_parasitics -placement
  check_constraints
  report_stage dplace
  write_db $level_dir/5_dplace.odb
  save_layout_image $reports_dir/dplace.png
} else {
  error "PLACE_STEP must be global or detail"
}

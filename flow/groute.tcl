# Global routing of either level, repair on its parasitics and the antenna check: writes 7_groute
source flow/common.tcl
source flow/$level/settings.tcl

read_platform_corners
read_checkpoint 6_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_flow_parasitics

set stage_summary $reports_dir/stages_groute.txt
close [open $stage_summary w]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is reported and kept rather than stopping the run, so that detailed routing shows
# what it leaves; the overflow is in the stage summary and the congestion report
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose -allow_congestion \
  -congestion_iterations $route_overflow_iterations
estimate_parasitics -global_routing
report_corners groute_raw

# Repair on routed parasitics; cells that move or change are routed again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $repair_setup_margin

# Hold repair on the global routes as they stand. Their parasitics are written and read back,
# so that only the nets that the repair changes are estimated again, from placement: with
# incremental global routing after each buffer, the top's repair of 1,236 endpoints had not
# finished its first pass after 40 minutes.
# The estimate writes a file for each corner, named with the corner after the file's stem
estimate_parasitics -global_routing -spef_file $level_dir/7_groute_estimate.spef
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/7_groute_estimate_$corner.spef
}
global_route -start_incremental
repair_hold $repair_hold_margin $repair_hold_buffer_pct
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# Antennas
set antennas [check_antennas -report_file $reports_dir/groute_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5
  check_placement
  set antennas [check_antennas -report_file $reports_dir/groute_antennas.txt]
}
puts "Antenna violations after global routing: $antennas"

check_placement
global_connect
check_supply_pins
check_constraints
report_stage groute
report_corners groute
write_db $level_dir/7_groute.odb

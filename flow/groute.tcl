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

# A level's own steps on the first routes (flow/LEVEL/groute_steps.tcl)
if {[file exists flow/$level/groute_steps.tcl]} {
  source flow/$level/groute_steps.tcl
}

# Repair on routed parasitics; cells that move or change are routed again. A level's settings
# may add margins and a wire length limit (repair_design_options).
repair_design {*}[expr {[info exists repair_design_options] ? $repair_design_options : {}}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $repair_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# A level's own steps after the repair (flow/LEVEL/groute_repaired.tcl)
if {[file exists flow/$level/groute_repaired.tcl]} {
  source flow/$level/groute_repaired.tcl
}

# Hold is repaired in the ECO stage, on extracted wires. At the top, hold repair on these
# routes with incremental routing after each buffer had not finished its first pass after 40
# minutes. Repaired from the routes' parasitics read back, with one incremental route
# afterwards, the top read -1,438 ps of setup at SS, with guides of 500 and 620 um, mostly on
# M2 and M3, on nets that span about 100 um; the cause was not traced.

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

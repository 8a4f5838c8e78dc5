# Filler cells and detailed routing of either level: writes 8_droute
source flow/common.tcl
source flow/$level/settings.tcl

read_platform_corners
read_checkpoint 7_groute.odb
set ::clock_tree_built 1
read_flow_sdc
set_flow_parasitics

set stage_summary $reports_dir/stages_droute.txt
close [open $stage_summary w]

# Fill goes in before the router, which then sees every cell's shapes
set fill_masters {}
foreach tag $vt_tags {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect
check_placement
check_supply_pins

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set drc_report $reports_dir/droute_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_end_iteration

# Antennas; each repair needs another pass of the router
set antennas [check_antennas -report_file $reports_dir/droute_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_end_iteration
  set antennas [check_antennas -report_file $reports_dir/droute_antennas.txt]
}
puts "Antenna violations after detailed routing: $antennas"

set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Router DRC markers: $markers"

estimate_parasitics -global_routing
report_stage droute
report_corners droute
write_db $level_dir/8_droute.odb
save_layout_image $reports_dir/droute.png

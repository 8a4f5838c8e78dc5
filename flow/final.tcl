# Final database, DEF, netlist and extracted parasitics of either level: writes 6_final
source flow/common.tcl
source flow/$level/settings.tcl

read_platform_corners
read_checkpoint 9_eco.odb

set stage_summary $reports_dir/stages_final.txt
close [open $stage_summary w]

global_connect
check_placement
check_supply_pins

# In a Verilog netlist a net cannot share an instance's name, and a net named like a port
# bit is that port. Port buffering leaves the register side of an output with the port's
# name (cmp_ready[0] on the register, cmp_ready[0]8901 on the port), so such nets get a
# suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Final: $renamed nets renamed apart from instances and ports"

# Database and DEF go out before extraction, which drops the router's patches
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def

# Netlist without the cells that have no logic view (taps, fill, decap)
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $level_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef

# The SDC picks its reference register on extracted wires, and the SPEF is read again
# after it, since a load set after the parasitics is timed wrongly until then.
proc read_final_spef {} {
  global repair_corners level_dir
  foreach corner $repair_corners {
    read_spef -corner $corner $level_dir/6_final.spef
  }
}
read_final_spef
set ::clock_tree_built 1
read_flow_sdc
read_final_spef

check_constraints
report_stage final
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.txt
save_layout_image $reports_dir/final.png

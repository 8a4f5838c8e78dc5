# rob_top power grid: rails, straps to M7 outside the notch, bank and list macro connections
source flow/common.tcl
source flow/rob_top/settings.tcl
if {[info exists ::env(TOP_VARIANT)] && $::env(TOP_VARIANT) ne ""} {
  source flow/rob_top/settings_$::env(TOP_VARIANT).tcl
}

read_platform SS
read_checkpoint 2_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7} {
  set strap [set pdn_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts of the default array stand 34 nm apart; the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7

# Banks: their M5 supply pins meet the M6 straps that cross them
# The north and south halos are one rail pitch short of the rows' halo, so that the straps
# beside a bank reach the rail of the row next to it. With the full halo that rail gets no
# via and hangs from the channels at its ends (VSS dropped 11% under the upper banks).
define_pdn_grid -name bank -macro -cells $floorplan_bank_master \
  -halo [list $floorplan_macro_halo [expr {$floorplan_macro_halo - $pdn_rail_pitch}] \
    $floorplan_macro_halo [expr {$floorplan_macro_halo - $pdn_rail_pitch}]]
add_pdn_connect -grid bank -layers {M5 M6}

# List macros: supply pins are M4 stripes, reached by M5 straps of their own
define_pdn_grid -name list -macro -cells $floorplan_list_master -halo $floorplan_macro_halo
add_pdn_stripe -grid list -layer M5 -width [dict get $pdn_list_m5 width] \
  -spacing [dict get $pdn_list_m5 spacing] -pitch [dict get $pdn_list_m5 pitch] \
  -offset [dict get $pdn_list_m5 offset]
add_pdn_connect -grid list -layers {M4 M5}
add_pdn_connect -grid list -layers {M5 M6}

pdngen

check_supply_pins

write_db $level_dir/3_pdn.odb

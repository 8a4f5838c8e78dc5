# Bank power grid: M1/M2 rails, M5 straps and supply pins, payload macros joined on M4
source flow/common.tcl
source flow/$level/settings.tcl

read_platform SS
read_checkpoint 2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. M4 straps over the rows are left out: each one cuts the M2 to M5 via
# stacks of the rails beside it, and pdngen cannot repair those channels (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Payload macros: their VDD and VSS are M4 stripes, joined where the core's M5 straps cross them
define_pdn_grid -name payload -voltage_domains CORE -macro -cells $payload_master \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid payload -layers {M4 M5}

pdngen

check_supply_pins
write_db $level_dir/3_pdn.odb

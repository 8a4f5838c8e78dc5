# rob_top, functional mode at 850 MHz

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The list macros have a typical view only, so they take the kit's own corner
# spread with the 5% OCV on top. DFFHQNx1_ASAP7_75t_L (first table row) gives
# 1.40 (SS) and 0.76 (FF) times typical on CLK to QN, 1.68 at SS on its setup
# check, and 1.87 (SS) and 1.07 (FF) on its hold check. Each side is held at
# least 10% off typical. A one-corner session names its corner in
# SIGNOFF_CORNER; the flow's repair sessions time SS and FF together, repair
# setup at SS and hold at FF, and take SS's late figures with FF's early ones.
# Columns: late and early arcs, setup and hold checks (a hold check is derated
# on the early side). The banks have views of
# their own at each corner.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set macro_corner $::env(SIGNOFF_CORNER)
} else {
  set macro_corner SS+FF
}
set macro_derates [dict get {
  SS    {1.47 0.90 1.76 1.96}
  TT    {1.10 0.90 1.10 1.10}
  FF    {1.10 0.72 1.10 1.12}
  SS+FF {1.47 0.72 1.76 1.12}
} $macro_corner]
lassign $macro_derates macro_late macro_early macro_setup macro_hold
set_timing_derate -late $macro_late -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early $macro_early -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late $macro_setup -cell_check [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early $macro_hold -cell_check [get_lib_cells */fakeregfile_32x46]

# Mode
# scan_en is low outside test. Holding it at 0 times every flop's functional
# input and every clock gate's own enable, and leaves shift to its own mode.
set_case_analysis 0 [get_ports scan_en]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Rename
set inputs [get_ports {disp_valid disp_thread disp_lane_valid disp_payload ret_ready}]
set outputs [get_ports {disp_ready ret_valid ret_thread ret_lane_valid ret_payload ret_exception}]
set_input_delay {*}$outside -max 420 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 470 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Issue queue
set inputs [get_ports iq_occupancy]
set outputs [get_ports {iq_tag_valid iq_tag_thread iq_tag_position iq_tag_lane_valid iq_tag_index}]
set_input_delay {*}$outside -max 470 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 470 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Execution clusters: completion and flush
set inputs [get_ports {cmp_valid cmp_index cmp_exception flush_valid flush_thread flush_position}]
set outputs [get_ports {cmp_ready flush_ready}]
set_input_delay {*}$outside -max 590 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 590 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Front end: fetch gate
set_input_delay {*}$outside -max 640 [get_ports fe_llc_wait]
set_input_delay {*}$outside -min 0 [get_ports fe_llc_wait]
set_output_delay {*}$outside -max 640 [get_ports fe_fetch_gate]
set_output_delay {*}$outside -min 0 [get_ports fe_fetch_gate]

# Front end: configuration and reset
set inputs [get_ports {cfg_req_valid cfg_req_data cfg_rsp_ready rst_n}]
set outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data}]
set_input_delay {*}$outside -max 530 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 530 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan
set_input_delay {*}$outside -max 350 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 350 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

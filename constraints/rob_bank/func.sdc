# rob_bank, functional mode at 850 MHz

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

# The payload macros have a typical view only, so they take the kit's own corner
# spread with the 5% OCV on top. DFFHQNx1_ASAP7_75t_L (first table row) gives
# 1.40 (SS) and 0.76 (FF) times typical on CLK to QN, 1.68 at SS on its setup
# check, and 1.87 (SS) and 1.07 (FF) on its hold check. Each side is held at
# least 10% off typical. A one-corner session names its corner in
# SIGNOFF_CORNER; the flow's repair sessions time SS and FF together, repair
# setup at SS and hold at FF, and take SS's late figures with FF's early ones.
# Columns: late and early arcs, setup and hold checks (a hold check is derated
# on the early side).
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
set_timing_derate -late $macro_late -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early $macro_early -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late $macro_setup -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early $macro_hold -cell_check [get_lib_cells */fakeregfile_64x64]

# Mode
# scan_en is low outside test. Holding it at 0 times every flop's functional
# input and every clock gate's own enable, and leaves shift to its own mode.
set_case_analysis 0 [get_ports scan_en]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay {*}$outside -max 750 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Strap
# bank_id is tied at the top and never switches, but the four copies tie it to
# different values. We time it like a flop output rather than hold it at one
# value, so that ASAP7's XOR arcs keep both senses for every copy.
set_input_delay {*}$outside -max 50 [get_ports bank_id]
set_input_delay {*}$outside -min 0 [get_ports bank_id]

# Allocation
set inputs [get_ports {alloc_valid alloc_row alloc_position alloc_payload alloc_thread}]
set outputs [get_ports {alloc_offer_valid alloc_offer_row}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 850 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Completion
set inputs [get_ports {cmp_valid cmp_index cmp_exception}]
set outputs [get_ports {count_completed count_stray}]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 850 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Flush
set inputs [get_ports {flush_valid flush_thread flush_base flush_end flush_wrap}]
set outputs [get_ports count_flushed]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 850 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Retire: gather
set inputs [get_ports {gather_valid gather_row gather_position gather_thread}]
set outputs [get_ports {gather_done gather_exception}]
set_input_delay {*}$outside -max 750 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 850 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Retire: payload read and free
set inputs [get_ports {read_valid read_row free_valid free_row}]
set outputs [get_ports read_payload]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan
set_input_delay {*}$outside -max 750 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 750 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

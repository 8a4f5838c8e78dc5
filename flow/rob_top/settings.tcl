# rob_top flow settings, by stage

# Floorplan
set floorplan_site asap7sc7p5t
set floorplan_margin_x 1.296
set floorplan_margin_y 1.08

# Each bank's origin is snapped to 0.432 um in x, which keeps the sites (0.054) and
# the M5 tracks (0.048) of the abstract on the top's grid, and to a row in y.
set floorplan_bank_master rob_bank
set floorplan_bank_grid_x 0.432
set floorplan_bank_channel 10.0

# Bank slots: column, row (0 is south) and orientation; R0 turns every pin edge north
set floorplan_banks {
  u_bank0 {0 1 R0}
  u_bank1 {1 1 R0}
  u_bank2 {0 0 R0}
  u_bank3 {1 0 R0}
}

# The notch's inner corner stands this far from the cluster's northeast corner in x and y.
# The square between them joins hub A to hub B on every layer; without it the global
# router found 7,006 overflows (2,348 of them in the notch), with it 124.
set floorplan_junction 10.0
set floorplan_corner_keepout 1.0
set floorplan_notch_layers {M1 M2 M3 M4 M5 M6 M7}
set floorplan_notch_parallel_strip 0.144

# Outline, fixed at RTL freeze. The floorplan stops if the bank abstract, the channels
# and the pin table need more.
set floorplan_outline {285.120 209.250}
set floorplan_strip_fraction 0.10
set floorplan_grid_x 0.432
set floorplan_grid_y 0.27

# List macros, one row under the north edge next to the notch, pins to the west
set floorplan_list_master fakeregfile_32x46
set floorplan_list_orient R0
set floorplan_list_pitch 10.368
set floorplan_list_east_gap 12.096
set floorplan_list_north_gap 0.0

# Rows stop this far from every macro
set floorplan_macro_halo 1.08
set floorplan_tap_master TAPCELL_ASAP7_75t_L

# Pins
set pins_table flow/rob_top/pins.csv
set pins_track_step 3
set pins_depth 0.3

# Power grid
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54

# The M5 offset puts two strap pairs in the channel between the bank columns, and the list
# macros' straps take the next legal M5 width, which keeps each within the drop limit at 2 mW.
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 3.0}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m7 {width 0.544 spacing 0.16 pitch 10.8 offset 2.0}
set pdn_list_m5 {width 0.216 spacing 0.072 pitch 1.536 offset 0.5}
set pdn_cut_pitch_m6_m7 0.08

# Placement; nets above 32 sinks get buffer trees of fanout 16 after the scan stitch
set place_density 0.35
set fanout_tree {32 16 BUFx6f_ASAP7_75t_L}
set max_slvt_pct 28.0

# Floorplan check
set check_utilization_max 0.60
set check_scan_imbalance 1

# Clock tree; the list macros' clock pins go on the register tree's leaves, and the banks
# get drivers of their own aimed by the insertion delay of their views
set cts_leaf_macros {fakeregfile_32x46}
set cts_macro_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 30

# Clock gates are copied for each 60 um group of their registers. Registers at input pins
# are clocked at 93% of the mean arrival, 34 ps early at 489 ps, which keeps them 25 ps
# inside the port window of 58.8 ps; the list macros at 85% (flow/rob_top/clock.tcl). A
# driver may move to a tree net up to 60 um away.
set cts_gate_span 60
set clock_pin_lead 0.93
set clock_macro_lead 0.85
set clock_tap_reach 60.0

# Repair after the tree and at global route, margins in ps. On the fourth pass 48 pins passed
# the 320 ps slew limit at SS after routing, the worst at 862 ps behind a buffer that stood
# 150 um from its loads, so global route repairs with a slew margin and cuts long wires.
set repair_design_options {-slew_margin 15 -cap_margin 15 -max_wire_length 120}
set repair_setup_margin 10
set repair_hold_margin 10
set repair_hold_buffer_pct 30
# Each dispatch input needs about 35 ps at FF between its pin buffer and its pin register,
# which took three or four BUFx2 each and put 1,700 hold buffers in the 12 um by the dispatch
# pins on the ninth pass. One HB4xp67 gives 29 ps at FF.
set repair_hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing. M1 carries only the cells' pins. Placement and global routing keep back the same
# share of each layer for the detailed router, M2 the most.
set route_signal_layers M2-M7
# The tree's upper nets run along the banks' pin edges, where M4 and M5 are full. Allowed on
# M4, the root net of the register tree took 216 um for 70 um of span, and the routed
# latency rose from 440 to 565 ps at SS. On M6 and M7 the global routes gave 479 ps.
set route_clock_layers M6-M7
set place_layer_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
set route_layer_adjustments $place_layer_adjustments
set route_overflow_iterations 20

# The detailed router stops after this iteration whatever is left, which its DRC report lists
set route_end_iteration 10

# Filler and decap cells, in each threshold flavour of the placed cells
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

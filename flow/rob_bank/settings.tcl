# Bank partition settings, by stage

# Floorplan. The outline was set at RTL freeze by the netlist at the plan's 54% utilization.
set core_utilization 0.54
set die_size {92.988 70.740}
set core_margin 1.08
set payload_master fakeregfile_64x64
set macro_halo {2.16 2.16}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins, on the north edge
set pin_layer M5
set pin_min_tracks 2
set pin_length 0.24

# Groups from west to east; the payload halves sit beside their macros' pin columns
set pin_groups {
  payload0 west   {read_payload alloc_payload} {0 63}
  alloc    middle {alloc_offer_valid alloc_offer_row alloc_valid alloc_row alloc_position alloc_thread} {}
  flush    middle {flush_*} {}
  cmp      middle {cmp_*} {}
  clock    middle {clk} {}
  reset    middle {rst_n bank_id} {}
  count    middle {count_*} {}
  gather   middle {gather_*} {}
  free     middle {free_*} {}
  scan     middle {scan_*} {}
  read     middle {read_valid read_row} {}
  payload1 east   {read_payload alloc_payload} {64 127}
}
set payload_pin_span 18.0

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2}

# Placement
set fanout_tree {32 16 BUFx6f_ASAP7_75t_L}
# The target density sits just above the cells' share of the core, so that
# placement spreads them over the whole core rather than packing the middle
set place_density 0.62
set max_slvt_pct 28.0

# Clock tree; the payload macros' clock pins go on the register tree's leaves
set cts_leaf_macros {fakeregfile_64x64}
set cts_macro_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 50

# Repair after the tree and at global route, margins in ps. The routed and extracted bank
# read 34 ps worse on setup than its global-route estimate (+9.7 against -24.5 ps at SS) and
# 8.5 ps worse on hold, and flat timing of the whole block reads hold inside a bank 7 ps worse
# again, so the margins cover both gaps. The slew and capacitance margins cover the routed
# wires of the completion inputs, whose weak flops passed the limit by 3% after extraction.
set repair_design_options {-slew_margin 15 -cap_margin 15}
set repair_setup_margin 45
set repair_hold_margin 20
# With buffers alone, the 20 ps margin took 3,764 hold buffers against 1,909 at 10 ps, and
# detailed routing still had 479 markers after ten passes. The delay cells give more delay
# for their area, as at the top.
set repair_hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set repair_hold_buffer_pct 20

# Routing. M1 carries only the cells' pins, and the clock stays on M4 and M5 as estimated.
# Placement and global routing keep back the same share of each layer for the detailed
# router, M2 the most because the cells' pins are reached through it.
set route_signal_layers M2-M5
set route_clock_layers M4-M5
set place_layer_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.20}
set route_layer_adjustments $place_layer_adjustments
set route_overflow_iterations 20

# The detailed router stops after this iteration whatever is left, which its DRC report lists.
# Ten left 152 markers by the pins' west end once hold buffers crowded there, and the ECO's
# reroute after its repair then left two nets without wires, so the bank takes twenty.
set route_end_iteration 20

# Filler and decap cells, in each threshold flavour of the placed cells
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# fgx_lane settings, by stage
set design fgx_lane
set sdc constraints/fgx_lane.sdc
set deskew_depth $::env(DESKEW_DEPTH)

# Floorplan. At depth 320 the core is the one frozen with the RTL, on which
# the top's floorplan and pin plan stand; other depths size it from the
# cells at the starting utilization.
set core_utilization 0.54
set frozen_core {320 {77.976 106.380}}
set final_utilization_max 70
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$::env(FLOP_VT_TAG)
set tap_distance 25

# The top is two rows of four lanes with channels between them, an 8 um PCS
# band below, a 10 um client band above and a 14 um band on the west.
set top_aspect 1.5
set top_rows 2
set top_columns 4
set top_channel 12.0
set top_west_band 14.0
set top_south_band 8.0
set top_north_band 10.0

# Deskew macros: one facing pair of columns for each block of a word
set macro_master fakeregfile_64x64
set macro_entries 64
set macro_channel 14.0
set macro_pair_gap 4.0
set macro_halo 1.0

# Pins
set pin_file pins/fgx_lane.pins
set pin_layer {north M5 south M5 east M4 west M4}
set pin_length 0.192

# Under MY in the top's east columns the west edge is the die's boundary
set forbidden_pin_edges west

# Power grid
set supply_pin_layer M6

# Placement
set place_density 0.62
set min_route_layer M2
set max_route_layer M6

# Clock tree, gates included, on the flops' Vt, so that gated and free branches
# scale alike between corners. Gates are sized by their load: a macro clock
# pin is 25 fF, and a calendar entry's 16 flops spread over several rows.
set min_clock_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_$::env(FLOP_VT_TAG)
set clock_buffers [list BUFx4_ASAP7_75t_$::env(FLOP_VT_TAG) BUFx8_ASAP7_75t_$::env(FLOP_VT_TAG) BUFx12f_ASAP7_75t_$::env(FLOP_VT_TAG)]
set clock_gate_sizes {macro x4 4 x1 16 x3 32 x4 100000 x4}
set gate_drives_alone 4
set clock_leaf_span 20
set clock_trunk_span 30
set clock_gate_reach 2.0
set clock_gate_span 12.0
set leaf_buffer_sizes [list 4 BUFx4_ASAP7_75t_$::env(FLOP_VT_TAG) 8 BUFx8_ASAP7_75t_$::env(FLOP_VT_TAG)]
set trunk_buffer_sizes [list 4 BUFx8_ASAP7_75t_$::env(FLOP_VT_TAG)]
set clock_macro_clearance 2.0
set clock_delay_cell BUFx2_ASAP7_75t_$::env(FLOP_VT_TAG)
set leaf_delay_cell BUFx2_ASAP7_75t_$::env(FLOP_VT_TAG)
set clock_delay_step 25
set macro_clock_lead 45
set branch_tolerance 10
set branch_gates_a_net 3
set gate_hoist_levels 2

# Hold is closed with 6 ps to spare, because flat timing reads hold inside a
# hardened lane a few picoseconds worse than the lane's own run
set hold_margin 6
# At global route hold is repaired with more margin: the routed and extracted
# lane read hold up to 10 ps worse than its global route had estimated
set route_hold_margin 15

# Scan: {clock scan_in scan_out} for each chain. The lane has no synchronizer,
# so every flop is swapped.
set non_scan_flops {}
set scan_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
}
# No chain ends on the first register of the reset, which takes lane_rst_n
set scan_reset_port lane_rst_n
# Two chains a lane are fixed by the port plan, and depth 320 needs about
# 3,340 scan flops, so the budget a chain is 1,700 (17 us a load at 100 MHz)
set scan_max_length 1700
set scan_band_height 3.24
set scan_enable_fanout 24

# Routing: the stock adjustment, M2 crowded by the cell pins a little more
set route_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
# Detailed route stops after its passes 0 to 6. From release 1.2's RTL they
# left 7,343, 1,445, 1,042, 117, 39, 15 and 11 markers at 8 threads, all 11
# at the tagger's calendar clock gates, and the router's stubborn-tile passes
# then spent over an hour each on them, single-threaded. The ECO routes the
# markers' nets again instead.
set route_passes 6
# Fill in every Vt, since a filler must match the implant of its neighbours
set fill_cells {}
foreach vt $::env(VT_LIST) {
  foreach name {FILLER FILLERxp5} { lappend fill_cells ${name}_ASAP7_75t_[string map {VT ""} $vt] }
}

# Hand-off views
set view_sdc constraints/fgx_lane_views.sdc

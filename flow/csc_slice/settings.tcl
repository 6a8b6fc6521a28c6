# csc_slice settings

# Outline, in um
set utilization 0.53
set utilization_tolerance 0.05
set bank_band 14.8
set die_margin_x 0.864
set die_margin_y 1.08

# Macros
set macro_channel 5.4
# The floorplan steps a macro west by up to eight sites (0.432 um) to put
# its pins beside a track, so a channel can end up that much narrower.
set macro_channel_min 4.96
set macro_halo_x 0.54
set macro_halo_y 1.08
set trim_offset 0.12
set ring_offset 0.5
set macro_pin_edge west
set pin_track_offset 0.018

# Pins, by edge. The north and south ports lie in the window's stretch of
# their edge, given as shares of the width.
set pins_west {clk rst_n slice_id* hit_* ring_* view_* scan_* test_mode}
set pins_east {drain_*}
set pins_north {north_*}
set pins_south {south_*}
set edge_pin_window {0.2 0.5}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set routing_layer_bottom M2
set routing_layer_top M6
set clock_routing_layer_bottom M4
set routing_adjustments {M2-M6 0.25}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Placement
set place_density 0.6
set spare_reach 20.0
set spare_share 0.02

# Units that timing-driven placement holds in the band between the banks
set band_units {}

# Nets that the respin reconnects, kept through repair
set kept_nets {*tie_break *status_reserved *count_saturate *view_boundary}

# Spare groups beside the logic that the respin's changes join, with the
# number of groups at each: the winner compare of each lane, the status
# register's read path and the count unit's saturation event
set spare_nets {
  u_cluster.u_own_lane.*tie_break 3
  u_cluster.u_border_lane.*tie_break 2
  u_regs.status_reserved 1
  u_count.count_saturate 1
}
set spare_spacing 4.0

# Timing repair. The hold margin is small because the scan paths between
# neighbouring flops meet hold by a few ps at the fast corner, and a wider
# margin pads thousands of them.
set setup_margin 10
set hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Scan
set scan_chain_count 8
set scan_chain_limit 1000

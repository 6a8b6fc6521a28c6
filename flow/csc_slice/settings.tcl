# csc_slice settings

# Outline, in um
set utilization 0.53
set utilization_tolerance 0.05
set bank_band 14.8
set die_margin_x 0.864
set die_margin_y 1.08

# Macros
set macro_channel 5.4
set macro_halo_x 0.54
set macro_halo_y 1.08
set trim_offset 0.12
set ring_offset 0.5
set macro_pin_edge west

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

# Placement
set place_density 0.6
set spare_reach 20.0
set spare_share 0.02

# Scan
set scan_chain_count 8
set scan_chain_limit 1000

# csc_die floorplan, placement and scan settings
#
# Lengths are in um.

# Outline. The core starts on a point of the slices' placement grid, so
# that every slice lands with its pins on the die's tracks and every gap
# between slices holds whole rows.
set slice_count 8
set slice_orient R0
set die_margin_x 0.864
set die_margin_y 2.16
set slice_grid_x 0.432
set slice_grid_y 2.16

# Keep-out around each slice, kept free of rows and cells for the wires into
# its pins
set slice_halo_x 0.54
set slice_halo_y 0.54

# Strip and channel sizing. Strips and channels are sized from their cells
# at this utilization. The top registers, APB and sequencer crowd around the
# middle of the west strip, over the height of this many slices.
set strip_utilization 0.5
set channel_utilization 0.5
set central_slices 2
set channel_limit 12.0

# Cells of each area of the top, by instance name. The first list that
# matches decides.
set west_units {u_retime* u_sequencer.* u_core_regs.* u_apb.* u_ring_entry.* u_ring_return.* u_core_reset.* u_apb_reset.* u_channel*.u_ring.*}
set central_units {u_sequencer.* u_core_regs.* u_apb.* u_core_reset.* u_apb_reset.*}
set east_units {u_packer.*}
set channel_units {u_channel*}

# Pins. Each slice's hits and scan chains sit at its own height on the west
# edge, and its drain word at its height on the east edge. The clocks,
# resets, APB, scan controls and the top's chains take the middle of the
# west edge, the stream's controls the middle of the east edge. The floorplan
# check holds the pins to the sides named here.
set pins_west {clk rst_n pclk presetn apb_* scan_en test_mode hit_* scan_*}
set pins_east {m_axis_*}
set pins_north {}
set pins_south {}
set middle_pins {clk rst_n pclk presetn apb_* scan_en test_mode}
set middle_span 80.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid: rails on M1 and M2, straps on M5 in the strips and channels,
# one M6 pair along each gap between slices, a mesh on M7 over everything
# that reaches the slices' M6 pins, and M8 and M9 on top. The M6 pairs take
# their pitch and offset from the slices' places. The M7 mesh matches the
# slices' own strap pitch of 5.4 um, and M8 and M9 repeat every 10.8 um,
# because each slice draws about 50 mA through its M6 pins and the drop
# analysis takes that current in at the middle of each pin.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set strip_m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 5.4
set m7_offset 2.0
set m8_width 1.6
set m8_spacing 1.6
set m8_pitch 10.8
set m8_offset 4.0
set m9_width 1.6
set m9_spacing 1.6
set m9_pitch 10.8
set m9_offset 4.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Routing. The slices' abstracts block M1 to M6 over their whole outline,
# so the top crosses them on M7 alone. M8 and M9 carry only the supply
# mesh, and the kit's estimates give them no resistance.
set routing_layer_bottom M2
set routing_layer_top M7
set clock_routing_layer_bottom M4
set routing_adjustments {M2-M7 0.25}
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Timing repair, in ps
set setup_margin 10
set hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Placement
set place_density 0.5
set spare_reach 20.0

# Groups are spaced for a reach shorter by this margin, which legalization
# and repair may take when they move a group's cells. At 0.5 um the routed
# top had a point 21.2 um from the nearest spare flop.
set spare_margin 2.0
set spare_group_gates {nand2 NAND2x1 nor2 NOR2x1 inv INVx1 xor2 XOR2x1}

# Scan: the top's own chains, four on clk and one on pclk, after the
# slices' 64
set scan_chain_first 64
set scan_chain_count 4
set scan_chain_pclk 68
set scan_chain_limit 1000
set sync_first_stages {*sync.stage1* u_core_reset.stage1* u_apb_reset.stage1*}

# csc_die global placement, spares and scan chains

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/csc_die/settings.tcl
source $::env(FLOW_DIR)/csc_die/pins.tcl
source $::env(FLOW_DIR)/csc_die/areas.tcl
source $::env(FLOW_DIR)/csc_die/spares.tcl
source $::env(FLOW_DIR)/csc_die/scan_stitch.tcl
load_design $::env(RESULTS_DIR)/3_scan.odb

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top

# Hold each unit in its strip or channel
fence_units

# Spread the cells with the pins free, then place the pins by the cells
global_placement -skip_io -density $place_density
place_die_pins

# Place again, timing-driven, from there. The placer may now buffer and
# size, so the regions go, and the few unit cells that it draws out of
# their area are put back.
unfence_units
global_placement -timing_driven -incremental -density $place_density
snap_units

# Spares along the strips and channels, then the chains by location
insert_die_spares $spare_reach $spare_margin $spare_group_gates clk L
stitch_die_scan $scan_chain_first $scan_chain_count $scan_chain_pclk $scan_chain_limit
place_die_pins

# Buffer the ports, repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement

# Return the unit flops that legalization pushed out of their area, and
# legalize again. Each round puts them further inside (1, 3 and 5 um from
# the edge), since a flop returned 1 um inside a full edge was pushed out
# again in every round
for {set round 0} {$round < 3 && [return_stray_flops [expr {1.0 + 2 * $round}]]} {incr round} {
  detailed_placement
}
check_placement -verbose

# Lock the spares where they were legalized. The later stages' legalization
# moved a spare flop 13 um along its strip, which left a point of the west
# strip 23.7 um from the nearest one.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# Join the supply pins of the cells added since the floorplan
global_connect

save_stage 4_place

# csc_slice placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/csc_slice/settings.tcl
source $::env(FLOW_DIR)/csc_slice/pins.tcl
load_design $::env(RESULTS_DIR)/3_scan.odb

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top

# Spread the cells, then place the pins by them
global_placement -skip_io -density $place_density
place_slice_pins

# Place for timing
global_placement -timing_driven -density $place_density

# Add spares and stitch the chains
insert_spares $spare_reach $spare_share clk L
stitch_scan $scan_chain_count $scan_chain_limit
place_slice_pins

# Buffer the ports and repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Join the supplies of the new cells
global_connect

save_stage 4_place

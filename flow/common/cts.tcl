# Clock tree and timing repair

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_SETTINGS)
load_corners $::env(RESULTS_DIR)/4_place.odb

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_routing_layer_bottom-$routing_layer_top

# Improve the placement for timing
estimate_parasitics -placement
improve_placement
estimate_parasitics -placement
report_corners placed

# Build the level's clock tree
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

# Read the constraints again, so that the port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corners tree

# Repair limits, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
report_corners setup

# Pad hold with the kit's delay cells, which the flow bars elsewhere. Most
# of the padding goes on the port inputs, whose early budget of 0 counts
# from the mean arrival of the tree.
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
run_hook cts_repair

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_corners repaired
report_clock_skew

save_stage 5_cts

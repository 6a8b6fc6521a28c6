# Global route and timing repair on its wires

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_SETTINGS)
load_corners $::env(RESULTS_DIR)/5_cts.odb 1
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_routing_layer_bottom-$routing_layer_top
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Route, printing the congestion of each layer. The router stops with an
# error where overflow remains.
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_corners routed

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

# Repair the slew of the new hold buffers where the settings ask for it. A
# weak hold buffer can be left driving a long net to the banks' macros.
if {[info exists repair_after_hold] && $repair_after_hold} {
  repair_design
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
run_hook grt

# Check antennas on the guides. The kit's technology has no antenna rules,
# so this is expected to find nothing.
set antennas [check_antennas -report_file $reports/antenna_grt.rpt]
puts "Antennas after global route: $antennas"

estimate_parasitics -global_routing
report_corners repaired
check_placement -verbose
global_connect

write_guides $::env(RESULTS_DIR)/6_grt.guide
save_stage 6_grt

# Fill and detailed route

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_SETTINGS)
load_corners $::env(RESULTS_DIR)/6_grt.odb 1
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_routing_layer_bottom-$routing_layer_top

# Fill every gap in the rows, with decap cells where they fit. The fill goes
# in ahead of the router, so that no cell is added beside a finished wire.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $routing_layer_bottom \
  -top_routing_layer $routing_layer_top -verbose 1
run_hook route
set markers [detailed_route -check_only -output_drc $reports/route_drc.rpt]
puts "Route: $markers markers left"

# Check the antennas on the finished wires
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antennas after detailed route: $antennas"

save_stage 7_route

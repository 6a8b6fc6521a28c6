# csc_slice timing constraints
#
# Times are in ps and capacitances in fF. This file is the layout flow's
# constraint set and leaves scan_en and test_mode free, so that functional
# and shift paths are timed and repaired together. The sign-off modes read
# it after their own settings: csc_slice_func.sdc holds both pins at 0, and
# csc_slice_shift.sdc holds test_mode at 1 and times scan_en at the shift
# period.

if {![info exists clk_period]} {
  set clk_period 1111
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Respin reserve
#
# The respin's tie toggle joins a tie detector and the toggle flop to the
# winner compare through spare cells, so the compare's endpoints must keep
# room for the gates that it adds. The layout stages time them with 120 ps
# more setup uncertainty than the clock's 35 ps, so repair keeps that much
# slack there, as the specification reserves. The sign-off mode files set
# mode_name and time the layout without this margin. Synthesis reads this
# file without the layout stages' FLOW_DIR and leaves the margin out too,
# because a netlist built for it grew the core beyond the frozen outline.
if {![info exists mode_name] && [info exists ::env(FLOW_DIR)]} {
  set compare_reserve 120
  set compare_ends [get_pins {u_cluster.u_*_lane.middle_quad*/CLK u_cluster.u_*_lane.record_row\[*/CLK u_cluster.u_*_lane.record_col\[*/CLK}]
  if {[llength $compare_ends] > 0} {
    set_clock_uncertainty -setup [expr {35 + $compare_reserve}] $compare_ends
  }
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files and the trim RAM have a typical view only, so their
# delays take a 10% derate in place of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Port environment
#
# Every data input is driven by a top-level flop, or by the buffer tree
# behind one, and the clock by a leaf buffer of the die's tree. A BUFx2
# stands for all of them, which is weaker than most. Every output goes to one
# top-level flop through at most 20 um of channel wire, about 4 fF with the
# data pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Source the helper after the clock and the loads, so that the budgets below
# count from the mean clock arrival at this slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budget
#
# Every port is registered inside the slice, and every top-level path to a
# port starts or ends at a top flop in the channel or the edge strips. The
# top's side holds the flop's clock-to-output, the channel wire and the
# repeaters of the view and ring nets, so it gets 60% of the period. The
# slice keeps 40% for its wire between the edge and the port register.
set top_share 0.6
set input_budget [expr {$top_share * $clk_period}]
set output_budget [expr {$top_share * $clk_period}]

# Reset and slice number
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n slice_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id[*]}]

# Hit stream
set_input_delay {*}$outside -max $input_budget [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hit_valid hit_data[*]}]

# Register ring
set_input_delay {*}$outside -max $input_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# View control
set_input_delay {*}$outside -max $input_budget [get_ports {view_run view_cut view_drain view_clear}]
set_input_delay {*}$outside -min 0 [get_ports {view_run view_cut view_drain view_clear}]

# Drain
set_output_delay {*}$outside -max $output_budget [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_data[*]}]

# North edge
set_input_delay {*}$outside -max $input_budget [get_ports {north_halo_in_valid north_halo_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {north_halo_in_valid north_halo_in_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {north_dec_out_valid[*] north_dec_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {north_dec_out_valid[*] north_dec_out_data[*]}]

# South edge
set_input_delay {*}$outside -max $input_budget [get_ports {south_dec_in_valid[*] south_dec_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {south_dec_in_valid[*] south_dec_in_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {south_halo_out_valid south_halo_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {south_halo_out_valid south_halo_out_data[*]}]

# Scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Unit timing constraints for trial synthesis
#
# A unit synthesized alone sees its neighbors only through its ports. Every
# port gets a fifth of the period on the far side, which stands for the
# register or the short logic that drives or takes it inside the slice.

if {![info exists clk_period]} {
  set clk_period 1111
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Ports
set unit_inputs [all_inputs -no_clocks]
set port_budget [expr {0.2 * $clk_period}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk -max $port_budget $unit_inputs
set_input_delay -clock clk -min 0 $unit_inputs
set_output_delay -clock clk -max $port_budget [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]

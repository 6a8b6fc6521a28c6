# csc_die scan shift mode

set clk_period 10000
set pclk_period 10000

# Hold the die in shift. The tester drives both pins high for the whole
# shift, so no path starts at them.
set_case_analysis 1 [get_ports {scan_en test_mode}]

set scan_pins_held 1
source [file join [file dirname [info script]] csc_die.sdc]

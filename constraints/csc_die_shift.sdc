# csc_die scan shift mode

set clk_period 10000
set pclk_period 10000

# Hold test mode only. The tester drives test_mode high for the whole of a
# scan test, and scan_en stays free, so that its tree to the scan flops,
# the clock gates and the slices is timed against the shift clock, the edge
# that ends the shift and starts capture included.
set_case_analysis 1 [get_ports test_mode]

set timing_mode shift
source [file join [file dirname [info script]] csc_die.sdc]

# csc_slice scan shift mode

set clk_period 10000

# Hold the slice in shift. The tester drives both pins high for the whole
# shift, so no path starts at them.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] csc_slice.sdc]

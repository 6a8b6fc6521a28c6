# csc_slice scan shift mode

set clk_period 10000

# Hold test mode only, as at the die. scan_en stays free, so that its tree
# to the scan flops and clock gates is timed against the shift clock, the
# edge that ends the shift and starts capture included.
set_case_analysis 1 [get_ports test_mode]

set mode_name shift
source [file join [file dirname [info script]] csc_slice.sdc]

# csc_slice functional mode

# Hold scan off. Both pins are tied low at the die's pins in this mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set mode_name func
source [file join [file dirname [info script]] csc_slice.sdc]

# csc_die functional mode

# Hold scan off. Both pins are tied low at the die's pins in this mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set timing_mode func
source [file join [file dirname [info script]] csc_die.sdc]

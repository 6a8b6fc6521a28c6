# csc_slice stepping B layout constraints

source [file join [file dirname [info script]] csc_slice.sdc]

# Winner compare
#
# Stepping B has the tie toggle in its RTL, so the layout keeps no reserve
# at the compare's endpoints, which take the clock's own uncertainty again.
if {[info exists compare_ends] && [llength $compare_ends] > 0} {
  unset_clock_uncertainty -setup $compare_ends
}

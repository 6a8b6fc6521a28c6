# csc_slice stepping B settings

# Start from the 1.0 slice's settings
source [file join [file dirname [info script]] ../csc_slice/settings.tcl]

# Stepping B keeps no net. Both changes that the 1.0 slice kept nets for are
# in its RTL and no later change is prepared, so repair may rework the
# winner compare and the status logic, and the spare grid alone serves the
# next metal-only change.
set kept_nets {}
set spare_nets {}

# Hold the overflow store in the band between the banks, beside the
# read-modify-write, while placement is timing-driven
set band_units {u_count.u_store.*}
set band_density 0.7
set band_neighbours {u_count.read_* u_count.write_* u_count.last_*}

# Repair the slew again after the hold repair on the global routes. In the
# first layout of the final RTL a weak hold buffer drove the write address of
# three bank macros at 0.333 ns, over the 0.32 ns limit.
set repair_after_hold 1

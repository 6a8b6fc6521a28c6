# csc_slice views for the die

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/constraints.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# Read the kit and one corner's Liberty only. With two corners loaded the
# model takes the slow clock-to-output for both, which hides hold at the die.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# Write the constraints without the driving cells. The model would count
# the clock port's driver into every arc, and the die drives these ports
# with its own cells and tree.
set kept {}
foreach line [split [inline_sources $::env(SDC_FILE)] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
set view_sdc $views/csc_slice_views.sdc
set target [open $view_sdc w]
puts $target [join $kept "\n"]
close $target
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the wires from the extraction where the database is routed, else from
# the placement
if {$::env(VIEW_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner
write_timing_model -library_name csc_slice_$corner -cell_name csc_slice $views/csc_slice_$corner.lib
puts "Views: timing model $views/csc_slice_$corner.lib"

# Write the abstract once, from the slow session. Every layer that the slice
# uses is blocked over its whole outline, so the die routes across it on M7
# only and reaches the pins from the edges.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/csc_slice.lef
  puts "Views: abstract $views/csc_slice.lef"
}

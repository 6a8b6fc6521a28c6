# Hand-off views of a level

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/constraints.tcl

set level $::env(VIEW_LEVEL)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $views $work


# Write each mode's constraints as one file and stop, where this session is
# for the constraints
if {[info exists ::env(VIEW_MODE_SDCS)] && $::env(VIEW_MODE_SDCS) ne ""} {
  foreach {mode path} $::env(VIEW_MODE_SDCS) {
    set target [open $views/${level}_$mode.sdc w]
    puts $target [inline_sources $path]
    close $target
    puts "Views: constraints $views/${level}_$mode.sdc"
  }
  exit
}

set corner $::env(VIEW_CORNER)

# Read the kit and this corner's Liberty only. With two corners loaded the
# model takes the slow clock-to-output for both, which hides hold above.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# Drop the driving cells from the constraints. The model would count the
# clock port's driver into every arc, and the next level up drives these
# ports with its own cells and tree.
set kept {}
foreach line [split [inline_sources $::env(VIEW_SDC)] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
set view_sdc $work/${level}_$corner.sdc
set target [open $view_sdc w]
puts $target [join $kept "\n"]
close $target
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed wires with the clock tree propagated
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write this corner's timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "Views: timing model $views/${level}_$corner.lib"

# Write the abstract once, from the slow session. Every layer that the level
# uses is blocked over its whole outline, so the level above routes across
# it only on higher layers and reaches the pins from the edges.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Views: abstract $views/$level.lef"
}

# Hand-off views of a level

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/constraints.tcl

set level $::env(VIEW_LEVEL)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $views $work


# Write one mode's constraints as one file and stop, where this session is
# for the constraints. The mode is read on the routed level and its wires
# with every corner of the hand-off loaded, so that each port budget of the
# sign-off helper can be written with the register that it counts from.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set corners $::env(VIEW_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(VIEW_DATABASE)
  read_spef $::env(VIEW_SPEF)

  # Read the mode behind the built tree
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_MODE_SDC)

  # Replace the helper's source line and the comment above it
  set kept {}
  foreach line [split [inline_sources $::env(VIEW_MODE_SDC)] "\n"] {
    if {[regexp {^\s*source\s+(.+?)\s*$} $line -> argument]} {
      set channel [open [file normalize [subst $argument]]]
      set helper [regexp -line {^\s*proc\s+at_mean_arrival\s} [read $channel]]
      close $channel
      if {!$helper} {
        error "Views: $mode constraints source $argument, which cannot be written into the file"
      }
      while {[llength $kept] && [string match "#*" [string trimleft [lindex $kept end]]]} {
        set kept [lrange $kept 0 end-1]
      }
      lappend kept "# Port budgets count from the mean clock arrival at the registers of each"
      lappend kept "# clock, written out as the register nearest that mean at every corner of"
      lappend kept "# the routed layout."
      continue
    }

    # Write each budget's clock and register as the mode set them
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      set words [set ::$name]
      set pin_index [lsearch -exact $words -reference_pin]
      if {$pin_index < 0} {
        error "Views: $name has no reference register, so the tree of $clock is not built"
      }
      set pin [get_full_name [lindex $words $pin_index+1]]
      set means [lmap corner $corners {
        format "%.1f ps (%s)" [mean_clock_arrival $clock $corner] $corner
      }]
      lappend kept "${indent}# Budgets on $clock count from this register. The mean arrival is"
      lappend kept "${indent}# [join [lrange $means 0 end-1] {, }] and [lindex $means end]."
      lappend kept "${indent}set $name \[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]"
      continue
    }

    if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line]} {
      error "Views: $mode constraints call the helper in a line that cannot be written out: $line"
    }
    lappend kept $line
  }

  set target [open $views/${level}_$mode.sdc w]
  puts $target [join $kept "\n"]
  close $target
  puts "Views: constraints $views/${level}_$mode.sdc"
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

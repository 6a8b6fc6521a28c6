# Design load

# Read the kit's views
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Read a stage's database, or the netlist for the first stage
proc load_design {{database ""}} {
  read_views
  if {$database eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $database
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read a stage's database with the slow and fast corners loaded together,
# for the steps that repair setup and hold. Behind the clock tree the port
# budgets of the constraints count from the tree's mean arrival.
proc load_corners {database {tree_built 0}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $database
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::supply_layer_rc]} {
    foreach {layer resistance} $::supply_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  run_hook parasitics
  set_dont_use $::env(DONT_USE_CELLS)
}

# Print setup and hold slack at each corner of the session, in ps
proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "Slack %s %s: setup %.1f (total %.1f), hold %.1f (total %.1f)" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Run a step of the layout tool's own, where the build names one. Such
# steps live with the tool's other files, so that the flow keeps to the
# commands that every layout tool of this family takes.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "Hook: $name"
    uplevel #0 [list source $hook]
  }
}

# Save a stage. The DEF is for the open tools, which cannot read the database.
proc save_stage {name} {
  set base $::env(RESULTS_DIR)/$name
  write_db $base.odb
  write_def $base.def
}

set_thread_count $::env(FLOW_THREADS)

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

# Save a stage. The DEF is for the open tools, which cannot read the database.
proc save_stage {name} {
  set base $::env(RESULTS_DIR)/$name
  write_db $base.odb
  write_def $base.def
}

set_thread_count $::env(FLOW_THREADS)

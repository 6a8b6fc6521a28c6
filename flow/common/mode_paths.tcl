# Worst paths of one mode at one corner

source $::env(FLOW_DIR)/common/setup.tcl

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set report $::env(PATHS_REPORT)

# Stop at once on a missing input
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PATHS_LIBS) \
    $::env(PATHS_DATABASE) $::env(PATHS_SDC) $::env(PATHS_SPEF) $::env(PATHS_SETTINGS)] {
  if {![file readable $file]} {
    puts "Paths: FAIL, cannot read $file"
    exit 1
  }
}

# Read this corner's views only, the database and the mode's constraints,
# with the port budgets counted from the built tree
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the wires from the extraction, or route the level globally again
# where it is not yet routed in detail, with its own layers and estimates
if {$::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set wires "extracted wires"
} else {
  source $::env(PATHS_SETTINGS)
  if {[info exists supply_layer_rc]} {
    foreach {layer resistance} $supply_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  run_hook parasitics
  set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_routing_layer_bottom-$routing_layer_top
  foreach {layers share} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
  global_route
  estimate_parasitics -global_routing
  set wires "global routing estimates"
}

# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "Paths: FAIL, no path found"
  exit 1
}

# Write a table of the ten worst endpoints, then each path in full
set channel [open $report w]
puts $channel [format "%s, mode %s, %s corner, %s" [string totitle $check] $mode $corner $wires]
puts $channel [format "worst %.1f ps, total %.1f ps" [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
puts $channel ""
puts $channel [format "%-4s %9s  %-50s %s" rank slack_ps start end]
set rank 0
foreach path [lrange $paths 0 9] {
  incr rank
  set points [get_property $path points]
  puts $channel [format "%-4d %9.1f  %-50s %s" $rank [get_property $path slack] \
    [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
}
puts $channel ""
close $channel
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 >> $report
puts "Paths: $rank $check paths of mode $mode at the $corner corner written to $report"

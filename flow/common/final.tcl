# Final database, netlist, parasitics and reports

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_SETTINGS)
load_corners $::env(RESULTS_DIR)/7_route.odb 1
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Join the supply pins and save. Extraction drops the router's patches from
# the session, so the database and DEF are written ahead of it.
global_connect
save_stage 8_final

# Write the netlist without the physical cells, and a copy without the scan
# outputs for the equivalence check
set physical [list $::env(TAP_CELL)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    if {[$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/8_final.v

# Extract the routed wires. The kit has one set of extraction rules, so the
# same parasitics serve both corners.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $results/8_final.spef
read_spef $results/8_final.spef

# Time both corners on the extracted wires
report_corners final
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $reports/final_hold_$corner.rpt
}
report_clock_skew > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# Count cells, area, fill and threshold flavours
set cells 0
set cell_area 0.0
set slvt 0
set fill 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $physical} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Sum the signal wire length
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wires [$net getWire]
  if {$wires ne "NULL"} {
    set wire [expr {$wire + [$wires getLength]}]
  }
}

set summary [open $reports/final.rpt w]
puts $summary [format "cells             %d" $cells]
puts $summary [format "cell_area_um2     %.1f" $cell_area]
puts $summary [format "utilization       %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_share        %.3f" [expr {double($slvt) / $cells}]]
puts $summary [format "physical_cells    %d" $fill]
puts $summary [format "wire_um           %.0f" [expr {$wire / double($dbu)}]]
foreach corner {slow fast} {
  puts $summary [format "setup_worst_ns_%s %.3f" $corner [expr {[sta::worst_slack -max -corner $corner] / 1000.0}]]
  puts $summary [format "setup_tns_ns_%s   %.3f" $corner [expr {[sta::total_negative_slack -max -corner $corner] / 1000.0}]]
  puts $summary [format "hold_worst_ns_%s  %.3f" $corner [expr {[sta::worst_slack -min -corner $corner] / 1000.0}]]
  puts $summary [format "hold_tns_ns_%s    %.3f" $corner [expr {[sta::total_negative_slack -min -corner $corner] / 1000.0}]]
}
close $summary
set channel [open $reports/final.rpt]
puts -nonewline [read $channel]
close $channel

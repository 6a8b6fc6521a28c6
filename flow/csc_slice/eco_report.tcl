# csc_slice metal-only change: paths through the spares

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
load_corners $::env(RESULTS_DIR)/8_final.odb 1
read_spef $::env(RESULTS_DIR)/8_final.spef
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Worst path of a kind, as slack in ps and its endpoint
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  set best ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$best eq ""} {
    return {- -}
  }
  return [list [format %.1f [lindex $best 0]] [lindex $best 1]]
}

# Read the spares that the change took
set channel [open $reports/eco_spares.rpt]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel

# Setup at the slow corner and hold at the fast one, through each spare's
# output, and into the D pin of each spare flop
set out [open $reports/eco_paths.rpt w]
puts $out [format "%-20s %-20s %9s %9s %8s  %s" label instance setup_ps hold_ps from_um "worst setup endpoint"]
set worst_setup ""
set worst_hold ""
foreach row $rows {
  lassign $row label name master x y distance register
  set inst [$block findInst $name]
  if {[string match SDF* $master]} {
    set pins [get_pins $name/D]
    lassign [worst -to $pins -path_delay max -scenes slow] setup setup_end
    lassign [worst -to $pins -path_delay min -scenes fast] hold
    lassign [worst -from [get_cells $name] -path_delay max -scenes slow] from_setup from_end
    lassign [worst -from [get_cells $name] -path_delay min -scenes fast] from_hold
    puts $out [format "%-20s %-20s %9s %9s %8s  %s" $label $name $setup $hold $distance $setup_end]
    puts $out [format "%-20s %-20s %9s %9s %8s  %s" "$label launch" $name $from_setup $from_hold - $from_end]
    set results [list $setup $hold $from_setup $from_hold]
  } else {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getMTerm]
      }
    }
    set pins [get_pins $name/[$output getName]]
    lassign [worst -through $pins -path_delay max -scenes slow] setup setup_end
    lassign [worst -through $pins -path_delay min -scenes fast] hold
    puts $out [format "%-20s %-20s %9s %9s %8s  %s" $label $name $setup $hold $distance $setup_end]
    set results [list $setup $hold]
  }
  foreach {setup hold} $results {
    if {$setup ne "-" && ($worst_setup eq "" || $setup < $worst_setup)} {
      set worst_setup $setup
    }
    if {$hold ne "-" && ($worst_hold eq "" || $hold < $worst_hold)} {
      set worst_hold $hold
    }
  }
}
puts $out ""
puts $out "worst setup through the spares at slow: $worst_setup ps"
puts $out "worst hold through the spares at fast: $worst_hold ps"
puts $out "design worst setup at slow: [format %.1f [sta::worst_slack -max -corner slow]] ps"
puts $out "design worst hold at fast: [format %.1f [sta::worst_slack -min -corner fast]] ps"
close $out
set channel [open $reports/eco_paths.rpt]
puts -nonewline [read $channel]
close $channel

# Write the worst paths in full
report_checks -through [get_pins -quiet [lmap row $rows {string cat [lindex $row 1] /*}]] -path_delay max \
  -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup_slow.rpt
report_checks -through [get_pins -quiet [lmap row $rows {string cat [lindex $row 1] /*}]] -path_delay min \
  -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold_fast.rpt

# Write the netlist for the equivalence check, without the scan outputs and
# the physical cells. Each spare flop there takes the name of the register
# that it stands for, so that the checker can pair the two.
set physical [list $::env(TAP_CELL)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DECAP|FILLER)} [$master getName]] && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
foreach row $rows {
  lassign $row label name master x y distance register
  if {$register ne "-"} {
    [$block findInst $name] rename $register
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/8_final_equiv.v

# csc_die metal-only change: paths through the spares

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
load_corners $::env(RESULTS_DIR)/8_final.odb 1
read_spef $::env(RESULTS_DIR)/8_final.spef
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Worst slack of a kind at both corners, in ps, with the endpoint of the
# worse. A constant or unclocked pin has no path.
proc worst {args} {
  set best ""
  foreach corner {slow fast} {
    foreach end [find_timing_paths {*}$args -scenes $corner -group_path_count 1] {
      set slack [get_property $end slack]
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  if {$best eq ""} {
    return {- -}
  }
  return [list [format %.1f [lindex $best 0]] [lindex $best 1]]
}

# Output pin of an instance
proc output_pin {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  error "ECO: $name has no output"
}

# Read the spares that the change took, and the base gates whose pins it moved
set channel [open $reports/eco_spares.rpt]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
source $::env(ECO_NETS)
set gates [list [dict get $eco_cut gate] [dict get $eco_ready gate]]
foreach row $eco_reset_pins {
  lappend gates [lindex $row 0]
}
foreach gate [lsort -unique $gates] {
  lappend rows [list changed_$gate $gate - - - - -]
}

# Setup and hold through each output, each the worse of the slow and fast
# corners
set out [open $reports/eco_paths.rpt w]
puts $out [format "%-20s %-20s %9s %9s %8s  %s" label instance setup_ps hold_ps from_um "worst setup endpoint"]
set through {}
foreach row $rows {
  lassign $row label name master x y distance register
  set pin [output_pin $name]
  lappend through $pin
  lassign [worst -through $pin -path_delay max] setup setup_end
  lassign [worst -through $pin -path_delay min] hold
  puts $out [format "%-20s %-20s %9s %9s %8s  %s" $label $name $setup $hold $distance $setup_end]
}

# Worst of every path through the change at each corner, then of the design
puts $out ""
foreach {kind delay} {setup max hold min} {
  foreach corner {slow fast} {
    set slack -
    foreach end [find_timing_paths -through $through -path_delay $delay -scenes $corner -group_path_count 1] {
      set value [get_property $end slack]
      if {$slack eq "-" || $value < $slack} {
        set slack [format %.1f $value]
      }
    }
    puts $out "worst $kind through the change at $corner: $slack ps"
  }
}
foreach {kind delay} {setup max hold min} {
  foreach corner {slow fast} {
    puts $out "design worst $kind at $corner: [format %.1f [sta::worst_slack -$delay -corner $corner]] ps"
  }
}
close $out
set channel [open $reports/eco_paths.rpt]
puts -nonewline [read $channel]
close $channel

# Write the worst paths in full
foreach corner {slow fast} {
  report_checks -through $through -path_delay max -scenes $corner -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup_$corner.rpt
  report_checks -through $through -path_delay min -scenes $corner -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_hold_$corner.rpt
}

# Write the netlist for the equivalence check, without the scan outputs and
# the physical cells. Each register there takes the name that the patched
# top's synthesis gives it, so that the checker can pair the two. The answer
# registers lost their reset, which changes the end of their names.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}
set renamed 0
set channel [open $::env(ECO_REGISTERS)]
foreach line [split [read $channel] "\n"] {
  lassign [split $line "\t"] register fate name
  if {[string match #* $register] || $name eq "" || ![dict exists $registers $register]} {
    continue
  }
  set inst [dict get $registers $register]
  if {[string map {\\ {}} [$inst getName]] ne $name} {
    puts "ECO: [$inst getName] takes the name $name"
    $inst rename [string map {[ \\[ ] \\]} $name]
    incr renamed
  }
}
close $channel
puts "ECO: $renamed registers renamed for the equivalence check"
set physical [list $::env(TAP_CELL)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DECAP|FILLER)} [$master getName]] && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/8_final_equiv.v

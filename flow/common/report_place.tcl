# Placed report and checks

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(RESULTS_DIR)/4_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set failures {}

# Count cells, area and threshold flavours
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set slvt 0
set physical 0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $::env(TAP_CELL)} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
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
set die [$block getDieArea]

# Time the placement at the slow corner
estimate_parasitics -placement
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]

set summary [open $reports/placed.rpt w]
puts $summary [format "outline_um        %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um           %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells             %d" $cells]
puts $summary [format "cell_area_um2     %.1f" $cell_area]
puts $summary [format "macros            %d" $macros]
puts $summary [format "macro_area_um2    %.1f" $macro_area]
puts $summary [format "tap_cells         %d" $physical]
puts $summary [format "utilization       %.3f" [expr {($cell_area + $physical_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_share        %.3f" [expr {double($slvt) / $cells}]]
puts $summary [format "setup_worst_ns    %.3f" [expr {$worst / 1000.0}]]
puts $summary [format "setup_wns_ns      %.3f" [expr {min(0.0, $worst) / 1000.0}]]
puts $summary [format "setup_tns_ns      %.3f" [expr {$total / 1000.0}]]
close $summary
set channel [open $reports/placed.rpt]
puts -nonewline [read $channel]
close $channel

report_worst_slack -max -digits 1 > $reports/slack.rpt
report_tns -max -digits 1 >> $reports/slack.rpt

# Report the worst paths by their start. The scan enable is kept apart
# because its tree is timed at the functional clock here.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set starts [dict create registers [all_registers -clock_pins] inputs $data_inputs scan_enable [get_ports scan_en]]
dict for {name from} $starts {
  report_checks -from $from -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/paths_$name.rpt
  report_checks -from $from -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $reports/endpoints_$name.rpt
}

# Sum up the worst functional slack by unit, which is up to two leading
# instance levels of the endpoint's path
set units [dict create]
foreach name {registers inputs} {
  set channel [open $reports/endpoints_$name.rpt]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint slack]} {
      continue
    }
    set unit {}
    foreach level [lrange [split [lindex [split $endpoint /] 0] .] 0 end-1] {
      if {![string match u_* $level] || [llength $unit] == 2} {
        break
      }
      lappend unit $level
    }
    set unit [expr {[llength $unit] ? [join $unit .] : "top"}]
    if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
      dict set units $unit $slack
    }
  }
  close $channel
}
set summary [open $reports/placed.rpt a]
foreach {unit slack} [lsort -stride 2 -index 1 -real [dict get $units]] {
  puts $summary [format "worst_ns %-28s %.3f" $unit [expr {$slack / 1000.0}]]
}
close $summary

# Check the constraints
check_setup -verbose > $reports/check_setup.rpt
set channel [open $reports/check_setup.rpt]
set text [read $channel]
close $channel
if {[regexp {There (are|is) (\d+) unconstrained endpoint} $text -> verb count]} {
  lappend failures "$count unconstrained endpoints (check_setup.rpt)"
}
if {[regexp {(\d+) (input|output) ports? missing} $text -> count direction]} {
  lappend failures "$count $direction ports without a delay (check_setup.rpt)"
}

# Check that every macro is fixed, inside the core, apart from the others,
# on the site grid, and with its pins on the tracks of their layer
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {$centre ni $tracks} {
      lappend failures "macro $name has pin [$mterm getName] off the [$layer getName] tracks"
      break
    }
  }
}

# Check that every supply pin is on its net and the grids are whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    lappend failures "the $net grid has unconnected parts: $message"
  }
}

# Write the netlist, and a copy without scan outputs and taps for the
# equivalence check
write_verilog -remove_cells $::env(TAP_CELL) $::env(RESULTS_DIR)/4_place.v
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(TAP_CELL) $::env(RESULTS_DIR)/4_place_equiv.v

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  error "placed-stage checks failed: [llength $failures]"
}
puts "Placed-stage checks passed"

# csc_die placed-stage report and checks

# Run the checks that every level shares, and hold their verdict until the
# die's own checks below have run too
set shared_failed [catch {source $::env(FLOW_DIR)/common/report_place.tcl} shared_message]
if {$shared_failed && ![info exists failures]} {
  error $shared_message
}
if {$shared_failed} {
  puts "Shared checks: $shared_message"
}

source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/csc_die/settings.tcl
source $::env(FLOW_DIR)/csc_die/areas.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_failures {}

# Find the middle of every placed instance whose name matches
proc centres {pattern} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return $found
}

# Spare coverage: the distance from every point of the logic areas, on a
# 2 um grid, to the nearest spare flop and the nearest gate group
set flops [centres {^spare_\d+_\d+_flop$}]
set groups [centres {^spare_\d+_\d+_nand2$}]
set worst_flop 0.0
set worst_group 0.0
foreach area [logic_areas] {
  lassign $area x0 y0 x1 y1
  for {set y [expr {$y0 + 1.0}]} {$y < $y1} {set y [expr {$y + 2.0}]} {
    for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
      foreach kind {flop group} places [list $flops $groups] {
        set nearest Inf
        foreach place $places {
          lassign $place px py
          set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
        }
        set worst_$kind [expr {max([set worst_$kind], $nearest)}]
      }
    }
  }
}
if {$worst_flop > $spare_reach || $worst_group > $spare_reach} {
  lappend die_failures [format "a point lies %.1f um from a spare flop and %.1f um from a group, over %.1f" \
    $worst_flop $worst_group $spare_reach]
}

# Unit places: every flop of a unit in its strip or channel, and the hit
# retiming of each slice level with that slice, give or take a gap
set areas [logic_areas]
set gap [expr {([[[$block findInst u_slice0] getBBox] yMin] - [[$block getCoreArea] yMin]) / double($dbu)}]
set misplaced [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set where [area_of $name]
  if {$where eq "" || ![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  lassign [area_box $where $areas] x0 y0 x1 y1
  if {[regexp {^u_retime(\d+)\.(stage1|hit)_} $name -> index]} {
    set slice [[$block findInst u_slice$index] getBBox]
    set y0 [expr {[$slice yMin] / double($dbu) - $gap}]
    set y1 [expr {[$slice yMax] / double($dbu) + $gap}]
  }
  # A flop counts as placed while it still touches its area, because
  # legalization can leave one astride the corner of a strip and a gap
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $x0 || [$box xMin] / double($dbu) > $x1 ||
      [$box yMax] / double($dbu) < $y0 || [$box yMin] / double($dbu) > $y1} {
    dict incr misplaced [lindex [split $name .] 0]
  }
}
dict for {unit count} $misplaced {
  lappend die_failures "$count flops of $unit lie outside their place"
}

set summary [open $reports/placed.rpt a]
puts $summary [format "spare_groups      %d" [llength $groups]]
puts $summary [format "spare_flop_um     %.1f" $worst_flop]
puts $summary [format "spare_group_um    %.1f" $worst_group]
puts $summary [format "misplaced_flops   %d" [tcl::mathop::+ 0 {*}[dict values $misplaced]]]
close $summary
puts [format "Spares: %d groups, farthest point %.1f um from a flop and %.1f um from a group" \
  [llength $groups] $worst_flop $worst_group]

foreach failure $die_failures {
  puts "CHECK FAILED: $failure"
}
if {$shared_failed || [llength $die_failures] > 0} {
  error "placed-stage checks failed: [expr {[llength $failures] + [llength $die_failures]}]"
}
puts "Die checks passed"

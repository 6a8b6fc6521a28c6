# Areas of the top logic

# Tell which area of the top an instance belongs to, by its name
proc area_of {name} {
  global central_units west_units east_units channel_units
  foreach {area patterns} [list central $central_units west $west_units east $east_units channel $channel_units] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$area eq "channel" && [regexp {^u_channel(\d+)} $name -> index]} {
          return channel$index
        }
        return $area
      }
    }
  }
  return ""
}

# List the rectangles that hold the top's rows: the two strips over the
# whole column, and the gaps below, between and above the slices, each
# without the slice keep-out. Each is {x0 y0 x1 y1} in um.
proc logic_areas {} {
  global slice_count slice_halo_x slice_halo_y
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  set edges {}
  for {set index 0} {$index < $slice_count} {incr index} {
    set box [[$block findInst u_slice$index] getBBox]
    lappend edges [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set west [expr {[$box xMin] / double($dbu) - $slice_halo_x}]
    set east [expr {[$box xMax] / double($dbu) + $slice_halo_x}]
  }

  set areas [list [list $core_x0 $core_y0 $west $core_y1] [list $east $core_y0 $core_x1 $core_y1]]
  set below $core_y0
  foreach edge $edges {
    lassign $edge bottom top
    set low [expr {$below == $core_y0 ? $below : $below + $slice_halo_y}]
    lappend areas [list $west $low $east [expr {$bottom - $slice_halo_y}]]
    set below $top
  }
  lappend areas [list $west [expr {$below + $slice_halo_y}] $east $core_y1]
  return $areas
}

# Pick the rectangle of an area name from the list of logic areas
proc area_box {where areas} {
  if {$where in {central west}} {
    return [lindex $areas 0]
  }
  if {$where eq "east"} {
    return [lindex $areas 1]
  }
  return [lindex $areas [expr {2 + [string range $where 7 end]}]]
}

# Find the area of a cell that synthesis left without a unit name: that of
# the nearest named cell over nets of a few pins, else that of its present
# place, else the west strip
proc area_by_nets {inst} {
  set seen [dict create $inst 1]
  set front [list $inst]
  for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $seen $neighbour] || [[$neighbour getMaster] isBlock]} {
            continue
          }
          dict set seen $neighbour 1
          set where [area_of [$neighbour getName]]
          if {$where ne ""} {
            return $where
          }
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return ""
}

# Hold every movable cell in its own area for global placement: the west
# units in the west strip, the packer in the east strip and each channel's
# halo and decision flops in the gap that it serves. The placer keeps all
# other cells out of a region, so every cell gets one, and the regions are
# removed again before any cell is added.
proc fence_units {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set areas [logic_areas]
  set regions [dict create]
  set index 0
  foreach area $areas {
    set name [lindex {west east} $index]
    if {$name eq ""} {
      set name gap[expr {$index - 2}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $area x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    dict set regions $name $region
    incr index
  }

  set fenced [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set where [area_of [$inst getName]]
    if {$where eq ""} {
      set where [area_by_nets $inst]
    }
    if {$where eq "" && [$inst isPlaced]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set index 0
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set where [expr {$index < 2 ? [lindex {west east} $index] : "channel[expr {$index - 2}]"}]
        }
        incr index
      }
    }
    if {$where in {"" central}} {
      set where west
    }
    regsub {^channel} $where gap name
    [dict get $regions $name] addInst $inst
    dict incr fenced $name
  }
  puts "Fences: $fenced"
}

# Remove the regions, so that cells added later may stand anywhere
proc unfence_units {} {
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Move every named cell that timing-driven placement drew out of its area
# back to the nearest place inside it. The place is a micron clear of the
# area's edge, so that legalization does not push the cell out again.
proc snap_units {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set areas [logic_areas]
  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set where [area_of [$inst getName]]
    if {$where eq ""} {
      continue
    }
    lassign [lmap value [area_box $where $areas] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      continue
    }
    set inset [expr {min($dbu, ($x1 - $x0) / 4, ($y1 - $y0) / 4)}]
    set x [expr {min(max([$box xMin], $x0 + $inset), $x1 - $inset - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y0 + $inset), $y1 - $inset - [$box getDY])}]
    set farthest [expr {max($farthest, (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu))}]
    $inst setLocation $x $y
    incr moved
  }
  puts [format "Snap: %d cells moved back into their area, the farthest by %.1f um" $moved $farthest]
}

# Move every unit flop that legalization left wholly outside its area back
# inside, as snap_units does, and return how many moved. A flop that still
# touches its area stays where it is.
proc return_stray_flops {{clearance 1.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set areas [logic_areas]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![is_scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set where [area_of [$inst getName]]
    if {$where eq ""} {
      continue
    }
    lassign [lmap value [area_box $where $areas] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set box [$inst getBBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      continue
    }
    set inset [expr {min(round($clearance * $dbu), ($x1 - $x0) / 4, ($y1 - $y0) / 4)}]
    set x [expr {min(max([$box xMin], $x0 + $inset), $x1 - $inset - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y0 + $inset), $y1 - $inset - [$box getDY])}]
    $inst setLocation $x $y
    incr moved
  }
  if {$moved} {
    puts "Snap: $moved flops that legalization pushed out of their area moved back"
  }
  return $moved
}

# Units in the band between the banks

# Tell whether a master ends a walk through logic: a macro, a flop, a latch,
# a clock gate or a tie cell
proc ends_logic {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}

# List the cells of a unit: those whose names match the patterns, and the
# gates that feed them and nothing else. Synthesis names only the unit's
# registers, so its input logic is found as the fan-in of those registers
# that no other cell reads.
proc unit_cells {patterns} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        break
      }
    }
  }
  if {![dict size $members]} {
    return {}
  }

  # Walk back from the named cells through gates
  set cone [dict create]
  set front [dict keys $members]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set cell [$driver getInst]
          if {[dict exists $members $cell] || [dict exists $cone $cell] || [ends_logic [$cell getMaster]]} {
            continue
          }
          dict set cone $cell 1
          lappend next $cell
        }
      }
    }
    set front $next
  }

  # Drop every gate that also feeds a cell outside the unit, until none does
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell [dict keys $cone] {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set outside 1
        } else {
          set outside 0
          foreach load [$net getITerms] {
            set other [$load getInst]
            if {$other ne $cell && ![dict exists $members $other] && ![dict exists $cone $other]} {
              set outside 1
              break
            }
          }
        }
        if {$outside} {
          dict unset cone $cell
          set changed 1
          break
        }
      }
    }
  }
  return [concat [dict keys $members] [dict keys $cone]]
}

# Give the band between the count banks as {x0 y0 x1 y1} in database
# units: from the banks' west edge to the core's east edge, and between the
# rows of bank 1 and bank 0 less their halos
proc band_box {} {
  global macro_halo_y
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set west Inf
  set low -Inf
  set high Inf
  foreach inst [$block getInsts] {
    if {![regexp {^u_count[./]u_bank([01])_sram} [$inst getName] -> bank]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    if {$bank == 1} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
  if {$west == Inf || $low == -Inf || $high == Inf} {
    error "band: the count banks were not found"
  }
  set halo [expr {round($macro_halo_y * $dbu)}]
  return [list $west [expr {$low + $halo}] [[$block getCoreArea] xMax] [expr {$high - $halo}]]
}

# Hold the cells of the units in a region at the west end of the band, where
# the queues and the head register meet the read-modify-write. The region
# takes the units' area at the band density over the band's height. Return
# the region, or nothing where no cell matches.
proc hold_band_units {patterns} {
  global band_density
  if {![llength $patterns]} {
    return ""
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells [unit_cells $patterns]
  if {![llength $cells]} {
    puts "Band: no cell matches [join $patterns {, }], so no region is made"
    return ""
  }

  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lassign [band_box] x0 y0 x1 y1
  set height [expr {($y1 - $y0) / double($dbu)}]
  set width [expr {$area / ($band_density * $height)}]
  if {$width * $dbu > $x1 - $x0} {
    error [format "band: %.1f um2 of cells at %.2f need %.1f um of the band, which is %.1f um long" \
      $area $band_density $width [expr {($x1 - $x0) / double($dbu)}]]
  }

  set region [odb::dbRegion_create $block band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + round($width * $dbu)}] $y1
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "Band: %d cells of %s, %.1f um2, held in (%.2f, %.2f) to (%.2f, %.2f)" [llength $cells] \
    [join $patterns {, }] $area [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x0 / double($dbu) + $width}] [expr {$y1 / double($dbu)}]]
  return $region
}

# Remove the region, so that the cells added later may stand anywhere, and
# print where the units' registers and the read-modify-write's ended up
proc release_band_units {region patterns} {
  global band_neighbours
  if {$region eq ""} {
    return
  }
  odb::dbRegion_destroy $region
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {what names} [list units $patterns read-modify-write $band_neighbours] {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      foreach pattern $names {
        if {[string match $pattern [$inst getName]]} {
          set box [$inst getBBox]
          set x [expr {$x + [$box xCenter]}]
          set y [expr {$y + [$box yCenter]}]
          incr count
          break
        }
      }
    }
    if {$count} {
      puts [format "Band: %d named cells of the %s centred at (%.2f, %.2f)" $count $what \
        [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    }
  }
}

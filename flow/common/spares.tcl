# Spare cell groups

# Cells of one group, by role. The flop is a scan flop, so that it joins a
# chain, and runs on the ungated clock.
set spare_flop SDFHx1
set spare_gates {nand2 NAND2x1 nor2 NOR2x1 inv0 INVx1 inv1 INVx1 xor2 XOR2x1 ao22 AO22x1 buf BUFx2}
set spare_tie TIELOx1

# Spread spare groups over the core on a grid fine enough that a group lies
# within reach of any point, and at least as fine as the area share asks.
# Every input is tied low. The gates and ties are dont_touch, the flop is
# not, so that the clock tree builder may take it as a leaf.
proc insert_spares {reach share clock flavour} {
  global spare_flop spare_gates spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]

  # Sum the cell area and the area of one group
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set group_area 0.0
  foreach name [concat $spare_flop $spare_tie [dict values $spare_gates]] {
    set master [$db findMaster ${name}_ASAP7_75t_$flavour]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # Size the grid. No point lies farther than half a grid cell's diagonal
  # from the nearest centre.
  set pitch [expr {$reach * sqrt(2.0)}]
  set columns [expr {int(ceil($width / $pitch))}]
  set rows [expr {int(ceil($height / $pitch))}]
  while {$columns * $rows * $group_area < $share * $cell_area} {
    if {$width / $columns >= $height / $rows} {
      incr columns
    } else {
      incr rows
    }
  }

  # Create and tie each group at its grid point
  set clock_net [[$block findBTerm $clock] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
      set prefix spare_${row}_${column}

      set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$flavour] ${prefix}_tie]
      set low [odb::dbNet_create $block ${prefix}_low]
      [$tie findITerm L] connect $low
      set placed [list $tie]

      set flop [odb::dbInst_create $block [$db findMaster ${spare_flop}_ASAP7_75t_$flavour] ${prefix}_flop]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $enable_net
      [$flop findITerm D] connect $low
      lappend placed $flop

      dict for {role name} $spare_gates {
        set gate [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_$flavour] ${prefix}_$role]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend placed $gate
      }

      foreach inst $placed {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      $low setDoNotTouch 1
      foreach inst $placed {
        if {$inst ne $flop} {
          $inst setDoNotTouch 1
        }
      }
      incr count
    }
  }
  puts [format "Spares: %d groups on a %d x %d grid, %.1f um2, %.2f%% of cell area" \
    $count $columns $rows [expr {$count * $group_area}] [expr {100.0 * $count * $group_area / $cell_area}]]
}

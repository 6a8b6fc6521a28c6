# Spare cell groups

# Cells of one group, by role. The flop is a scan flop, so that it joins a
# chain, and runs on the ungated clock.
set spare_flop SDFHx1
set spare_gates {nand2 NAND2x1 nor2 NOR2x1 inv0 INVx1 inv1 INVx1 xor2 XOR2x1 ao22 AO22x1 buf BUFx2}
set spare_tie TIELOx1

# Create one group at a point, its inputs tied low. The gates and the tie
# are dont_touch, the flop is not, so that the clock tree builder may take
# it as a leaf.
proc create_spare_group {prefix x y clock_net enable_net flavour} {
  global spare_flop spare_gates spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]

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
}

# Spread spare groups over the core on a grid fine enough that a group lies
# within reach of any point, and at least as fine as the area share asks.
# Groups at the given points, in database units, come on top of the grid
# and count towards the share. They are numbered as one more row of the
# grid.
proc insert_spares {reach share clock flavour {points {}}} {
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
  set placed_groups [llength $points]
  while {($columns * $rows + $placed_groups) * $group_area < $share * $cell_area} {
    if {$width / $columns >= $height / $rows} {
      incr columns
    } else {
      incr rows
    }
  }

  # Create the groups of the grid, then those at the points
  set clock_net [[$block findBTerm $clock] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
      create_spare_group spare_${row}_${column} $x $y $clock_net $enable_net $flavour
      incr count
    }
  }
  set index 0
  foreach point $points {
    create_spare_group spare_${rows}_${index} {*}$point $clock_net $enable_net $flavour
    incr index
    incr count
  }
  puts [format "Spares: %d groups, %d on a %d x %d grid and %d at given points, %.1f um2, %.2f%% of cell area" \
    $count [expr {$columns * $rows}] $columns $rows $placed_groups [expr {$count * $group_area}] \
    [expr {100.0 * $count * $group_area / $cell_area}]]
}

# Points for groups beside the logic of the given nets, as pairs of a net
# name pattern and a number of groups. Each point is the centre of the cells
# on the matching nets, tie cells aside, and the groups of one pattern are
# set side by side along the row, one spacing apart.
proc spare_points {patterns spacing} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points {}
  foreach {pattern groups} $patterns {
    set x 0.0
    set y 0.0
    set cells 0
    foreach net [$block getNets] {
      if {![string match $pattern [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr cells
      }
    }
    if {$cells == 0} {
      error "spares: no cell on a net matching $pattern"
    }
    set x [expr {$x / $cells}]
    set y [expr {$y / $cells}]
    for {set index 0} {$index < $groups} {incr index} {
      set offset [expr {($index - ($groups - 1) / 2.0) * $spacing * $dbu}]
      lappend points [list [expr {round($x + $offset)}] [expr {round($y)}]]
    }
    puts [format "Spares: %d groups beside %d cells of %s at (%.1f, %.1f)" $groups $cells $pattern \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  return $points
}

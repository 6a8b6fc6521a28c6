# Spare cell groups of the top

# Spread groups of a scan flop and a few gates along the middle of each
# logic area, close enough that a group lies within reach of any point of
# the area. The margin allows for the cells of a group being spread out by
# legalization. Every input is tied low; the gates and ties are dont_touch,
# the flop is not, so that the clock tree builder may take it as a leaf.
proc insert_die_spares {reach margin gates clock flavour} {
  global spare_flop spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set radius [expr {$reach - $margin}]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }

  set count 0
  set group_area 0.0
  set region 0
  foreach area [logic_areas] {
    lassign $area x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set across [expr {min($width, $height) / 2}]
    set along [expr {max($width, $height)}]
    if {$across >= $radius} {
      error "spares: an area [format %.1f $across] um from its middle line is beyond a reach of $radius um"
    }
    set step [expr {2 * sqrt($radius * $radius - $across * $across)}]
    set groups [expr {int(ceil($along / $step))}]

    for {set index 0} {$index < $groups} {incr index} {
      set share [expr {($index + 0.5) / $groups}]
      if {$width >= $height} {
        set x [expr {$x0 + $share * $width}]
        set y [expr {$y0 + $height / 2}]
      } else {
        set x [expr {$x0 + $width / 2}]
        set y [expr {$y0 + $share * $height}]
      }
      set prefix spare_${region}_$index

      set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$flavour] ${prefix}_tie]
      set low [odb::dbNet_create $block ${prefix}_low]
      [$tie findITerm L] connect $low
      set placed [list $tie]

      set flop [odb::dbInst_create $block [$db findMaster ${spare_flop}_ASAP7_75t_$flavour] ${prefix}_flop]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $enable_net
      [$flop findITerm D] connect $low
      lappend placed $flop

      dict for {role name} $gates {
        set gate [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_$flavour] ${prefix}_$role]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend placed $gate
      }

      foreach inst $placed {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set master [$inst getMaster]
        set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {$inst ne $flop} {
          $inst setDoNotTouch 1
        }
      }
      $low setDoNotTouch 1
      incr count
    }
    incr region
  }
  puts [format "Spares: %d groups in %d areas, %.1f um2, %.2f%% of cell area" \
    $count $region $group_area [expr {100.0 * $group_area / $cell_area}]]
}

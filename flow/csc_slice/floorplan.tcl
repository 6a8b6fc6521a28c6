# csc_slice floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_SETTINGS)
load_design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Sum the cell and macro area. The flops still have their plain masters and
# grow in the scan swap, so they count at the size of their scan twins.
set cell_area 0.0
set macro_area 0.0
set bank_macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[regexp {^u_count[./]u_bank} [$inst getName]]} {
      set bank_macro_height [expr {[$master getHeight] / double($dbu)}]
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Find the row site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Size the core. The height holds the two count banks and the band between
# them, and the width takes the area at the target utilization. The width
# is a whole number of 8 sites, 0.432 um, which is also a whole number of M5
# tracks, so that the east edge stays on both grids.
set core_height [expr {ceil((2 * $bank_macro_height + $bank_band) / $row_height) * $row_height}]
set core_width [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
set width_step [expr {8 * $site_width}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die and rows
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find one macro by its instance path
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro with its lower left corner near (x, y). It goes on the site
# grid in x, and moves down in y until its pins lie on the tracks of their
# layer, or up where down would leave the core.
proc place_on_grid {inst x y orient} {
  upvar core_x0 core_x0 core_y0 core_y0 site_width site_width dbu dbu pin_track_offset pin_track_offset
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set tracks [lsort -integer [[[ord::get_db_block] findTrackGrid $layer] getGridY]]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set pin [$iterm getBBox]
  set shift [expr {(([$pin yMin] + [$pin yMax]) / 2 - [lindex $tracks 0]) % $pitch}]
  set box [$inst getBBox]
  if {[$box yMin] - $shift < round($core_y0 * $dbu)} {
    set shift [expr {$shift - $pitch}]
  }
  $inst setLocation [$box xMin] [expr {[$box yMin] - $shift}]

  # Step west by whole sites until the pins' west edge lies the set offset
  # east of a track of the layer above. Where such a track runs over the
  # pins the router drops vias straight onto them, and the vias of
  # neighbouring pins collide. At this offset both neighbouring tracks stay
  # clear of the pins.
  set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set columns [lsort -integer [[[ord::get_db_block] findTrackGrid $above] getGridX]]
  set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set site [expr {round($site_width * $dbu)}]
  set target [expr {round($pin_track_offset * $dbu)}]
  set box [$inst getBBox]
  for {set step 0} {$step < 8} {incr step} {
    $inst setLocation [expr {[$box xMin] - $step * $site}] [$box yMin]
    if {([[$iterm getBBox] xMin] - [lindex $columns 0]) % $column_pitch == $target} {
      break
    }
  }
  if {$step == 8} {
    error "floorplan: no site puts the pins of [$inst getName] $pin_track_offset um east of a track"
  }
  $inst setPlacementStatus FIRM
}

# Place the count banks. Bank 0 is a row along the north edge and bank 1
# one along the south edge, both flush with the east edge, and each macro
# keeps a channel west of it for its pins and hold buffers. Bank 1 is
# mirrored, so that the read ports of both banks face the band between them.
foreach index {0 1 2 3} {
  set north [find_macro "u_count\[./\]u_bank0_sram${index}\[./\]u_macro"]
  set south [find_macro "u_count\[./\]u_bank1_sram${index}\[./\]u_macro"]
  set width [expr {[[$north getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$north getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_x1 - (4 - $index) * $width - (3 - $index) * $macro_channel}]
  place_on_grid $north $x [expr {$core_y1 - $height}] R0
  place_on_grid $south $x $core_y0 MX
}

# Place the trim memory in the west third, beside the calibration logic,
# against the north edge so that the hit path passes below it
set trim [find_macro "u_calib\[./\]u_trim_sram\[./\]u_macro"]
set height [expr {[[$trim getMaster] getHeight] / double($dbu)}]
place_on_grid $trim [expr {$core_x0 + $trim_offset * $core_width}] [expr {$core_y1 - $height}] R0

# Place the pending ring in the south half, near the decision inputs and
# between the window and bank 1, with a channel clear of bank 1
set ring [find_macro "u_border\[./\]u_ring_sram\[./\]u_macro"]
set width [expr {[[$ring getMaster] getWidth] / double($dbu)}]
set bank_west [expr {[[[find_macro "u_count\[./\]u_bank1_sram0\[./\]u_macro"] getBBox] xMin] / double($dbu)}]
set x [expr {min($core_x0 + $ring_offset * $core_width, $bank_west - 2 * $macro_channel - $width)}]
place_on_grid $ring $x $core_y0 MX

# Block the channels between neighbouring macros. The blockages are soft,
# so that repair can still put buffers there.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach left $macros {
  set left_box [$left getBBox]
  set right_box ""
  foreach right $macros {
    set box [$right getBBox]
    if {[$box xMin] < [$left_box xMax] || [$box yMin] >= [$left_box yMax] || [$box yMax] <= [$left_box yMin]} {
      continue
    }
    if {$right_box eq "" || [$box xMin] < [$right_box xMin]} {
      set right_box $box
    }
  }
  if {$right_box eq "" || [$right_box xMin] - [$left_box xMax] > round(2 * $macro_channel * $dbu)} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
    [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
  $blockage setSoft
}

# Place the pins
source $::env(FLOW_DIR)/csc_slice/pins.tcl
place_slice_pins

# Insert taps, cutting the rows back from the macros by the halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Build the power grid
source $::env(FLOW_DIR)/csc_slice/pdn.tcl

save_stage 2_floorplan

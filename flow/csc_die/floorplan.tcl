# csc_die floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/csc_die/settings.tcl
source $::env(FLOW_DIR)/csc_die/areas.tcl
load_design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Find the slices, south to north
set slices {}
for {set index 0} {$index < $slice_count} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: u_slice$index is missing or not a hardened block"
  }
  lappend slices $inst
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Sum the area of the top's cells in each area. Flops count at their scan
# twins. Gates left without a unit name go with the nearest named cell, and
# those that reach none are shared out in proportion.
set areas [dict create]
set loose 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set where [area_of [$inst getName]]
  if {$where eq ""} {
    set where [area_by_nets $inst]
  }
  if {$where eq ""} {
    set loose [expr {$loose + $area}]
  } elseif {[dict exists $areas $where]} {
    dict set areas $where [expr {[dict get $areas $where] + $area}]
  } else {
    dict set areas $where $area
  }
}
set named [tcl::mathop::+ {*}[dict values $areas]]
dict for {where area} $areas {
  dict set areas $where [expr {$area * (1.0 + $loose / $named)}]
}
set channel_area 0.0
dict for {where area} $areas {
  if {[string match channel* $where]} {
    set channel_area [expr {max($channel_area, $area)}]
  }
}
puts [format "Floorplan: top cells %.1f um2 (west %.1f, of it central %.1f, east %.1f, largest channel %.1f)" \
  [expr {$named + $loose}] [expr {[dict get $areas west] + [dict get $areas central]}] \
  [dict get $areas central] [dict get $areas east] $channel_area]

# Round a length up to a multiple of a grid step
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Size the gaps between slices. The channel cells gather between the
# slices' north and south pins, so they spread over the stretch of the edge
# that those pins take. A gap must also hold one M6 strap pair.
set north_low $slice_width
set north_high 0.0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMax] == [$slice_master getHeight]} {
    set north_low [expr {min($north_low, [microns [$box xMin]])}]
    set north_high [expr {max($north_high, [microns [$box xMax]])}]
  }
}
set window [expr {$north_high - $north_low}]
set gap_cells [expr {$channel_area / ($channel_utilization * $window) + 2 * $slice_halo_y}]
set gap_straps [expr {2 * $m6_width + $m6_spacing + 2 * $slice_halo_y}]
set pitch [round_up [expr {$slice_height + max($gap_cells, $gap_straps)}] $slice_grid_y]
set gap [expr {$pitch - $slice_height}]
puts [format "Floorplan: gap %.3f um (cells %.1f um2 over %.1f um of pins at %.2f: %.3f um, M6 pair: %.3f um)" \
  $gap $channel_area $window $channel_utilization $gap_cells $gap_straps]
if {$gap > $channel_limit} {
  error "floorplan: a gap of $gap um is over the channel limit of $channel_limit um"
}

# Size the strips. The west strip holds its units along the column and the
# central units over the middle slices. Either strip must at least hold one
# M5 strap pair clear of the slice keep-out, so that its rails are fed.
set column_height [expr {$slice_count * $pitch + $gap}]
set central_height [expr {$central_slices * $pitch}]
set west_cells [expr {[dict get $areas west] / ($strip_utilization * $column_height) + \
  [dict get $areas central] / ($strip_utilization * $central_height) + $slice_halo_x}]
set east_cells [expr {[dict get $areas east] / ($strip_utilization * $column_height) + $slice_halo_x}]
set strip_straps [expr {$m5_pitch + 2 * $m5_width + $m5_spacing + $slice_halo_x}]
set west_width [round_up [expr {max($west_cells, $strip_straps)}] $slice_grid_x]
set east_width [round_up [expr {max($east_cells, $strip_straps)}] $slice_grid_x]
puts [format "Floorplan: west strip %.3f um (cells %.3f um), east strip %.3f um (cells %.3f um), straps %.3f um" \
  $west_width $west_cells $east_width $east_cells $strip_straps]

# Outline
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $west_width + $slice_width + $east_width}]
set core_y1 [expr {$core_y0 + $column_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Stack the slices, u_slice0 at the bottom, each above its gap. Each gets a
# hard blockage over itself and its keep-out.
set slice_x [expr {$core_x0 + $west_width}]
for {set index 0} {$index < $slice_count} {incr index} {
  set inst [lindex $slices $index]
  set y [expr {$core_y0 + $gap + $index * $pitch}]
  $inst setOrient $slice_orient
  $inst setLocation [expr {round($slice_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($slice_halo_x * $dbu)}] \
    [expr {[$box yMin] - round($slice_halo_y * $dbu)}] [expr {[$box xMax] + round($slice_halo_x * $dbu)}] \
    [expr {[$box yMax] + round($slice_halo_y * $dbu)}]
  puts [format "Floorplan: [$inst getName] at (%.3f, %.3f)" $slice_x $y]
}

# Pins
source $::env(FLOW_DIR)/csc_die/pins.tcl
place_die_pins

# Tap cells, with rows cut back around the slices by the keep-out
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

# Power grid
source $::env(FLOW_DIR)/csc_die/pdn.tcl

# Give every tied slice pin and port a tie cell of its own, next to it,
# rather than one tie net across the die
set tie_low [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_high [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]

save_stage 2_floorplan

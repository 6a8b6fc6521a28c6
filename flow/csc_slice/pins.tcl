# csc_slice pins

# List the ports whose names match any of the patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Place every port on its edge. The north and south ports sit above and
# below the window, and the drain ports in the band between the banks.
proc place_slice_pins {} {
  global edge_pin_window pin_layer_horizontal pin_layer_vertical pins_west pins_east pins_north pins_south
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]

  # Find the band between the banks
  set band_low 0
  set band_high [expr {[$die dy] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {![regexp {^u_count[./]u_bank([01])_sram} [$inst getName] -> bank]} {
      continue
    }
    set box [$inst getBBox]
    if {$bank == 1} {
      set band_low [expr {max($band_low, [$box yMax] / double($dbu))}]
    } else {
      set band_high [expr {min($band_high, [$box yMin] / double($dbu))}]
    }
  }

  # Constrain each edge and place
  set west [port_names $pins_west]
  set east [port_names $pins_east]
  set north [port_names $pins_north]
  set south [port_names $pins_south]
  set window_low [expr {[lindex $edge_pin_window 0] * $width}]
  set window_high [expr {[lindex $edge_pin_window 1] * $width}]

  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:[expr {$band_low + 1}]-[expr {$band_high - 1}]
  set_io_pin_constraint -pin_names $north -region top:$window_low-$window_high
  set_io_pin_constraint -pin_names $south -region bottom:$window_low-$window_high
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# csc_die pin sides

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

# Name the bits first to last of a bus
proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Put every port on its edge and place them. Each slice's hits, scan chains
# and drain word face the slice that they serve; the rest of each edge's
# ports sit in its middle, level with the gap between slices 3 and 4.
proc place_die_pins {} {
  global slice_count middle_pins middle_span pin_layer_horizontal pin_layer_vertical scan_chain_first scan_chain_pclk
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  set low [expr {$middle - $middle_span / 2}]
  set high [expr {$middle + $middle_span / 2}]

  for {set index 0} {$index < $slice_count} {incr index} {
    set box [[$block findInst u_slice$index] getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    set west [concat "hit_valid\[$index\]" [bus_bits hit_data [expr {32 * $index}] [expr {32 * $index + 31}]] \
      [bus_bits scan_in [expr {8 * $index}] [expr {8 * $index + 7}]] \
      [bus_bits scan_out [expr {8 * $index}] [expr {8 * $index + 7}]]]
    set_io_pin_constraint -pin_names $west -region left:$bottom-$top
    set east [bus_bits m_axis_tdata [expr {32 * $index}] [expr {32 * $index + 31}]]
    set_io_pin_constraint -pin_names $east -region right:$bottom-$top
  }

  set top_scan [concat [bus_bits scan_in $scan_chain_first $scan_chain_pclk] \
    [bus_bits scan_out $scan_chain_first $scan_chain_pclk]]
  set_io_pin_constraint -pin_names [concat [port_names $middle_pins] $top_scan] -region left:$low-$high
  set_io_pin_constraint -pin_names [port_names {m_axis_tvalid m_axis_tlast m_axis_tuser*}] -region right:$low-$high
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Worst paths of a routed level

set side $::env(RECORD_SIDE)
set output $::env(RECORD_OUT)
set_thread_count $::env(RECORD_THREADS)

# Stop at once on a missing input
foreach file [concat $::env(RECORD_LEFS) $::env(RECORD_LIBS) $::env(RECORD_DB) $::env(RECORD_SPEF) $::env(RECORD_SDC)] {
  if {![file readable $file]} {
    puts "Path records: FAIL, cannot read $file"
    exit 1
  }
}

# Read one corner's views, the routed database and its parasitics
foreach lef $::env(RECORD_LEFS) {
  read_lef $lef
}
foreach lib $::env(RECORD_LIBS) {
  read_liberty $lib
}
read_db $::env(RECORD_DB)

# Read the parasitics, whose names must use the timer's divider
set channel [open $::env(RECORD_SPEF)]
set divider ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
if {$divider ne "/"} {
  puts "Path records: FAIL, the parasitics divide names by '$divider'"
  exit 1
}
read_spef $::env(RECORD_SPEF)

# Constrain the mode with the constraints that sign-off applied, which it
# wrote in ns and fF, port budgets counted from the tree included
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(RECORD_SDC)
set_operating_conditions -analysis_type on_chip_variation

# Give the place of a start or end point in um
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc place_of {pin} {
  global block dbu
  if {[get_property -quiet $pin is_port] eq "1" || [llength [get_ports -quiet [get_full_name $pin]]]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL"} {
      set box [$bterm getBBox]
      return [format "%.1f %.1f" [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
    return "port"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return "?"
  }
  set box [$inst getBBox]
  return [format "%.1f %.1f" [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Write the ten worst endpoints, one line each
set channel [open $output w]
puts $channel [join {rank slack_ps depth start start_place end end_place} "\t"]
set rank 0
foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  if {$rank > 10} {
    break
  }
  set points [get_property $path points]
  set outputs 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property -quiet $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      incr outputs
    }
  }
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  puts $channel [join [list $rank [format "%.1f" [expr {1000.0 * [get_property $path slack]}]] $outputs \
    [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end]] "\t"]
}
close $channel
puts "Path records: $rank paths written to $output"
if {$rank == 0} {
  puts "Path records: FAIL, no path found"
  exit 1
}

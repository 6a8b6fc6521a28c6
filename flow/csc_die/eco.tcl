# csc_die metal-only change

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Hold the changed slice's abstract to the base's. The die's routed top
# stands only if the slice keeps its outline, pins and blockages, so any
# difference stops the stage.
proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
if {[file_text $::env(ECO_BASE_LEF)] ne [file_text $::env(ECO_SLICE_LEF)]} {
  error "ECO: the changed slice's abstract $::env(ECO_SLICE_LEF) differs from the base's $::env(ECO_BASE_LEF)"
}
puts "ECO: the changed slice's abstract equals the base's"

# Time the routed base top against the changed slice's models
load_corners $::env(ECO_BASE) 1
read_spef $::env(ECO_BASE_SPEF)
report_corners base

# Stop where the unchanged top misses timing against the changed slice at
# either corner. Such a miss needs a change of the top's own logic, which
# this stage does not make.
set out [open $reports/eco_timing.rpt w]
set missed {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts $out [format "%-5s setup %7.1f ps  hold %7.1f ps  (base top, changed slice)" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend missed $corner
  }
}
close $out
puts [file_text $reports/eco_timing.rpt]
if {[llength $missed]} {
  error "ECO: the base top misses timing with the changed slice at: $missed"
}

set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_routing_layer_bottom-$routing_layer_top
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Spare cells by role. A gate is free while its output is open, a flop
# while its D pin still sits on the group's tie net.
set free_spares {}
set spare_ties {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+_([a-z]+[0-9]*)$} [$inst getName] -> role]} {
    continue
  }
  if {$role eq "tie"} {
    lappend spare_ties $inst
    continue
  }
  if {$role eq "flop"} {
    set free [string match *_low [[[$inst findITerm D] getNet] getName]]
  } else {
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {$free} {
    dict lappend free_spares $role $inst
  }
}
dict for {role insts} $free_spares {
  puts "ECO: [llength $insts] free spare cells of role $role"
}
puts "ECO: [llength $spare_ties] spare tie cells"

# Centre of an instance, in um
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Distance between two points, in um
proc distance {from to} {
  expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1])}
}

# Take the instance of a list nearest to a point, and drop it from the list
proc take_nearest {list_name point} {
  upvar $list_name insts
  set best ""
  foreach inst $insts {
    set far [distance [centre $inst] $point]
    if {$best eq "" || $far < $best_distance} {
      set best $inst
      set best_distance $far
    }
  }
  set insts [lsearch -all -inline -not -exact $insts $best]
  return $best
}

# Take the free spare nearest to a point of any of the roles given
proc take_spare {roles point} {
  global free_spares
  set insts {}
  foreach role $roles {
    if {[dict exists $free_spares $role]} {
      set insts [concat $insts [dict get $free_spares $role]]
    }
  }
  if {![llength $insts]} {
    error "ECO: no free spare of role $roles"
  }
  set inst [take_nearest insts $point]
  foreach role $roles {
    if {[dict exists $free_spares $role]} {
      dict set free_spares $role [lsearch -all -inline -not -exact [dict get $free_spares $role] $inst]
    }
  }
  return $inst
}

# Move a pin to a net, noting both nets for rerouting. The spares and
# their tie nets are dont_touch, which the database enforces on every edit.
set touched {}
proc move_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set touched [$old getName] 1
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  dict set touched [$net getName] 1
  $inst setDoNotTouch $held
}

proc base_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: the base has no net $name"
  }
  return $net
}

proc base_pin {gate pin} {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "ECO: the base has no pin $gate/$pin"
  }
  return [$inst findITerm $pin]
}

# Connect a spare gate of one of the roles, its inputs to the given nets,
# nearest to the cells that it joins or to the given points. Its output gets
# a new net. Each spare is noted with its change and its distance from the
# nearest base cell or point that it joins.
set eco_cells {}
proc eco_cell {label roles inputs loads {points {}}} {
  global eco_cells eco_change
  foreach {pin name} $inputs {
    foreach iterm [[base_net $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  foreach iterm $loads {
    lappend points [centre [$iterm getInst]]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set inst [take_spare $roles [list $x $y]]
  $inst setDoNotTouch 0
  foreach {pin name} $inputs {
    move_pin [$inst findITerm $pin] [base_net $name]
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_$label]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm $net
    }
  }
  foreach iterm $loads {
    move_pin $iterm $net
  }
  $inst setDoNotTouch 1

  set from -1
  foreach point $points {
    set far [distance [centre $inst] $point]
    if {$from < 0 || $far < $from} {
      set from $far
    }
  }
  lassign [centre $inst] x y
  lappend eco_cells [list $label [$inst getName] [[$inst getMaster] getName] $x $y $from $eco_change]
  return $net
}

# Hold pins at a level, each pin given with its label. A low level comes
# from the tie net of the nearest spare group. A high level comes from a
# spare inverter or NAND2 whose inputs stay on its group's tie, taken
# nearest to the pins and shared by those within the spare reach of it.
set eco_levels {}
proc hold_pins {source_label level pins} {
  global spare_ties spare_reach eco_levels eco_change
  set held {}
  if {$level == 0} {
    foreach {label iterm} $pins {
      set ties $spare_ties
      set tie [take_nearest ties [centre [$iterm getInst]]]
      move_pin $iterm [[$tie findITerm L] getNet]
      lappend held $label $iterm $tie
    }
  }
  set round 0
  while {$level == 1 && [llength $pins]} {
    set points {}
    foreach {label iterm} $pins {
      lappend points [centre [$iterm getInst]]
    }
    set net [eco_cell [expr {$round ? "${source_label}_$round" : $source_label}] {inv nand2} {} {} $points]
    foreach output [$net getITerms] {
      set source [$output getInst]
    }
    set left {}
    foreach {label iterm} $pins {
      if {[distance [centre $source] [centre [$iterm getInst]]] <= $spare_reach} {
        move_pin $iterm $net
        lappend held $label $iterm $source
      } else {
        lappend left $label $iterm
      }
    }
    if {[llength $left] == [llength $pins]} {
      error "ECO: no spare for a high level within $spare_reach um of [[[lindex $pins 1] getInst] getName]"
    }
    set pins $left
    incr round
  }

  foreach {label iterm source} $held {
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set from [distance [centre $source] [centre [$iterm getInst]]]
    lappend eco_levels [list $label $name $pin $level [$source getName] $from $eco_change]
    puts [format "ECO: %s/%s held at %d by %s, %.2f um away" $name $pin $level [$source getName] $from]
  }
}

# View cut at a stop
#
# The cut is the view's end alone: the gate that joins run into it gets the
# level at which it passes the view's end.
proc eco_view_cut {} {
  global eco_cut
  hold_pins cut_high [dict get $eco_cut level] [list cut_run [base_pin [dict get $eco_cut gate] [dict get $eco_cut pin]]]
}

# APB access across a core reset
#
# Ready rises on !request_sync & time_base[6], a NOR2 of the request and the
# inverted time base bit. The answer registers' logic gets the level of the
# core reset's inactive side on every pin where the reset enters it.
proc eco_apb_core_reset {} {
  global eco_ready eco_reset_pins
  set term [dict get $eco_ready gate]/[dict get $eco_ready pin]
  set load [base_pin [dict get $eco_ready gate] [dict get $eco_ready pin]]
  set request [dict get $eco_ready request_sync]
  set request_n [dict get $eco_ready request_sync_n]
  set time [dict get $eco_ready time_base6]
  set time_n [dict get $eco_ready time_base6_n]
  if {$request eq "-" || $time_n eq "-"} {
    error "ECO: no net of request_sync or of !time_base\[6\] for $term"
  }
  if {[dict get $eco_ready polarity] == 0} {
    eco_cell ready_window nor2 [list A $request B $time_n] [list $load]
  } else {
    if {$request_n eq "-" || $time eq "-"} {
      error "ECO: no net of !request_sync or of time_base\[6\] for $term"
    }
    eco_cell ready_window nand2 [list A $request_n B $time] [list $load]
  }

  set pins {0 {} 1 {}}
  set index 0
  foreach row $eco_reset_pins {
    lassign $row gate pin level
    dict lappend pins $level answer_reset_$index [base_pin $gate $pin]
    incr index
  }
  hold_pins answer_low 0 [dict get $pins 0]
  hold_pins answer_high 1 [dict get $pins 1]
}

# Open the route for edits, make the changes and route again
source $::env(ECO_NETS)
global_route -start_incremental
foreach eco_change $::env(ECO_CHANGES) {
  puts "ECO: $eco_change"
  eco_$eco_change
}

# Rip up every net whose pins changed
set ripped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "ECO: [llength $eco_cells] spare cells connected, [llength $eco_levels] pins held at a level, $ripped nets ripped up"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Fill as the base does. Nothing was added or moved, so no gap should open.
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $routing_layer_bottom \
  -top_routing_layer $routing_layer_top -verbose 1
run_hook route
detailed_route -check_only -output_drc $reports/route_drc.rpt
set markers [regexp -all -line {^violation type} [file_text $reports/route_drc.rpt]]
puts "Route: $markers markers left"

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antennas after detailed route: $antennas"
if {$markers > 0 || $antennas > 0} {
  error "ECO: the rerouted top has $markers route markers and $antennas antenna violations"
}

# Record the spares taken, all together and by change, and the pins held
# at a level
set header [format "%-20s %-22s %-22s %8s %8s %10s  %s" label instance master x_um y_um from_um register]
set record [open $reports/eco_spares.rpt w]
puts $record $header
foreach change $::env(ECO_CHANGES) {
  set own [open $reports/eco_spares_$change.rpt w]
  puts $own $header
  foreach cell $eco_cells {
    lassign $cell label name master x y from cell_change
    if {$cell_change ne $change} {
      continue
    }
    set from_text -
    if {$from >= 0} {
      set from_text [format %.2f $from]
    }
    set line [format "%-20s %-22s %-22s %8.2f %8.2f %10s  %s" $label $name $master $x $y $from_text -]
    puts $record $line
    puts $own $line
  }
  close $own
}
close $record

set record [open $reports/eco_levels.rpt w]
puts $record [format "%-20s %-22s %-5s %5s %-22s %8s  %s" label instance pin level source from_um change]
foreach row $eco_levels {
  lassign $row label name pin level source from change
  puts $record [format "%-20s %-22s %-5s %5d %-22s %8.2f  %s" $label $name $pin $level $source $from $change]
}
close $record

save_stage 7_route

# csc_slice metal-only change

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
load_corners $::env(ECO_BASE) 1
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_routing_layer_bottom-$routing_layer_top
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Spare cells by role. A gate is free while its output is open, a flop
# while its D pin still sits on the group's tie net.
set spare_roles {nand2 nand2 nor2 nor2 inv0 inv inv1 inv xor2 xor2 ao22 ao22 buf buf flop flop}
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_.*_([a-z]+[0-9]*)$} [$inst getName] -> suffix] || ![dict exists $spare_roles $suffix]} {
    continue
  }
  set role [dict get $spare_roles $suffix]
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

# Centre of an instance, in um
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Net of a name, or of a label given to a spare cell's output
proc eco_net {name} {
  global block eco_outputs
  if {[dict exists $eco_outputs $name]} {
    return [dict get $eco_outputs $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: the base has no net $name"
  }
  return $net
}

# Where a net's logic sits: its driver, or its loads where a tie drives it
proc net_place {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ![string match TIE* [$master getName]]} {
      return [list [centre [$iterm getInst]]]
    }
    if {[$iterm isInputSignal]} {
      lappend points [centre [$iterm getInst]]
    }
  }
  return $points
}

# Mean of points
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Take the free spare of a role nearest to a point
proc take_spare {role point} {
  global free_spares
  set best ""
  set best_distance 0
  foreach inst [dict get $free_spares $role] {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare of role $role"
  }
  set left [lsearch -all -inline -not -exact [dict get $free_spares $role] $best]
  dict set free_spares $role $left
  return $best
}

# Move a pin to a net, noting both nets for rerouting. The spares and the
# kept nets are dont_touch, which the database enforces on every edit.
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

# Free a kept net from its tie cell, which stays placed
proc untie {net} {
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
    }
  }
}

# Connect a spare cell of a role. The pins list gives an input pin and a net
# name or label for each input. The output gets a new net under the label,
# or drives the kept nets named by drive, the first of which takes the
# loads of the others. The spare is taken nearest to the logic named by
# near, else to the centre of the base cells and spares that it joins.
set eco_outputs {}
set eco_places {}
set eco_cells {}
set touched {}
proc eco_cell {label role pins {drive {}} {near {}}} {
  global block eco_outputs eco_cells eco_places
  set base_points {}
  set eco_points {}
  foreach {pin name} $pins {
    if {[dict exists $eco_places $name]} {
      lappend eco_points [dict get $eco_places $name]
    } elseif {![dict exists $eco_outputs $name]} {
      set base_points [concat $base_points [net_place [eco_net $name]]]
    }
  }
  foreach name $drive {
    set base_points [concat $base_points [net_place [eco_net $name]]]
  }
  # A driver of kept nets sits among their loads
  if {![llength $near]} {
    set near $drive
  }
  set near_points {}
  foreach name $near {
    if {[dict exists $eco_places $name]} {
      lappend near_points [dict get $eco_places $name]
    } else {
      set near_points [concat $near_points [net_place [eco_net $name]]]
    }
  }
  set points [expr {[llength $near_points] ? $near_points : [concat $base_points $eco_points]}]
  set anchor [mean_point $points]
  set inst [take_spare $role $anchor]
  $inst setDoNotTouch 0
  dict set eco_places $label [centre $inst]

  foreach {pin name} $pins {
    move_pin [$inst findITerm $pin] [eco_net $name]
  }

  # Drive the kept nets, or a new net
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$role eq "flop"} {
    set net [$output getNet]
  } elseif {[llength $drive]} {
    set net [eco_net [lindex $drive 0]]
    untie $net
    move_pin $output $net
    foreach name [lrange $drive 1 end] {
      set other [eco_net $name]
      untie $other
      foreach iterm [$other getITerms] {
        move_pin $iterm $net
      }
      dict unset touched [$other getName]
      odb::dbNet_destroy $other
    }
  } else {
    set net [odb::dbNet_create $block eco_$label]
    move_pin $output $net
  }
  dict set eco_outputs $label $net
  if {$role ne "flop"} {
    $inst setDoNotTouch 1
  }

  lassign [centre $inst] x y
  set distance -1
  foreach point $base_points {
    set from [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < 0 || $from < $distance} {
      set distance $from
    }
  }
  lappend eco_cells [list $label [$inst getName] [[$inst getMaster] getName] $x $y $distance]
  return $inst
}

# Connect a spare flop that stands for a register of the patched RTL
set eco_registers {}
proc eco_flop {label register pins {near {}}} {
  global eco_registers
  eco_cell $label flop $pins {} $near
  dict set eco_registers $label $register
}

# Join a pin of a spare taken earlier to a net
proc eco_join {label pin name} {
  global block eco_cells
  foreach cell $eco_cells {
    if {[lindex $cell 0] eq $label} {
      move_pin [[$block findInst [lindex $cell 1]] findITerm $pin] [eco_net $name]
      return
    }
  }
  error "ECO: no spare labelled $label"
}

# Output net of a register, found by its instance
proc register_output {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: the base has no register $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
}

# A term of the winner compare (own.eq01 is the equality of the own lane's
# node 01, own.uw01 its upper-wins select) at a polarity, as a net of the
# base or the label of a spare. scripts/eco_nets.py finds each term in the
# base netlist as a net, its complement, or a product of nets. A missing
# polarity takes a spare inverter, and a product spare gates.
proc term {name polarity} {
  global eco_terms eco_outputs
  set label [string map {. _} $name]_[expr {$polarity ? "p" : "n"}]
  if {[dict exists $eco_outputs $label]} {
    return $label
  }
  lassign [dict get $eco_terms $name] same opposite product
  if {$polarity && $same ne "-"} {
    return $same
  }
  if {!$polarity && $opposite ne "-"} {
    return $opposite
  }
  if {$same ne "-" || $opposite ne "-"} {
    eco_cell $label inv [list A [expr {$polarity ? $opposite : $same}]]
    return $label
  }

  # Build the product, and its complement from it
  if {!$polarity} {
    if {[llength $product] == 2 && [lindex $product 0 1] && [lindex $product 1 1]} {
      eco_cell $label nand2 [list A [lindex $product 0 0] B [lindex $product 1 0]]
    } else {
      eco_cell $label inv [list A [term $name 1]]
    }
    return $label
  }
  switch [llength $product] {
    2 {
      eco_cell $label nor2 [list A [literal [lindex $product 0] 0] B [literal [lindex $product 1] 0]]
    }
    3 {
      eco_cell ${label}_ab nand2 [list A [literal [lindex $product 0] 1] B [literal [lindex $product 1] 1]]
      eco_cell $label nor2 [list A ${label}_ab B [literal [lindex $product 2] 0]]
    }
    default {
      error "ECO: $name is a product of [llength $product] nets"
    }
  }
  return $label
}

# A literal of a product at a polarity, as a net or an inverter on it
proc literal {literal polarity} {
  lassign $literal net positive
  if {$positive == $polarity} {
    return $net
  }
  set label ${net}_[expr {$polarity ? "p" : "n"}]
  if {![dict exists $::eco_outputs $label]} {
    eco_cell $label inv [list A $net]
  }
  return $label
}

# The tie flag of a node whose winning side's flag is m: eq | m. A node with
# its equality on a net takes a NOR2 and an inverter, one with only the
# complement or a product a NAND2 on the inverted flag.
proc tie_flag {label node m} {
  global eco_terms
  if {[lindex [dict get $eco_terms $node] 0] ne "-"} {
    eco_cell ${label}_n nor2 [list A [term $node 1] B $m]
    eco_cell $label inv [list A ${label}_n]
  } else {
    eco_cell ${label}_m inv [list A $m]
    eco_cell $label nand2 [list A [term $node 0] B ${label}_m]
  }
}

# Whether a load is on the scan path: an SI pin, or a buffer that leads only
# to SI pins
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![scan_load $load]} {
        return 0
      }
    }
  }
  return 1
}

# Move the logic loads of a net to the output of a spare, which leaves the
# scan path on the net
proc take_loads {name label} {
  set from [eco_net $name]
  set to [eco_net $label]
  set spare ""
  foreach iterm [$to getITerms] {
    if {[$iterm isOutputSignal]} {
      set spare [$iterm getInst]
    }
  }
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $spare && ![scan_load $iterm]} {
      move_pin $iterm $to
      incr moved
    }
  }
  if {!$moved} {
    error "ECO: $name has no logic load for $label"
  }
}

# Tie toggle
#
# The first rounds compare under the toggle, and spare flops carry each
# quad's tie flag and its winner under the opposite rule to the last rounds.
# The last rounds compare under the toggle of their own cycle, and take the
# opposite-rule winners where the toggle has flipped since. The toggle and
# its copy are spare flops, whose inverted outputs drive the tie-break nets.
proc eco_tie_toggle {} {
  global eco_terms block
  source $::env(ECO_NETS)

  # First rounds: the flag of a quad is eq | (upper wins ? upper flag : lower flag)
  eco_cell own_m0 ao22 [list A1 [term own.uw0123 1] A2 [term own.eq23 1] B1 [term own.uw0123 0] B2 [term own.eq01 1]]
  tie_flag own_t0 own.eq0123 own_m0
  eco_flop own_q0 {u_cluster.u_own_lane.middle_quad0_tie$_DFF_P_} {D own_t0}

  eco_cell own_m1 ao22 [list A1 [term own.uw4567 1] A2 [term own.eq67 1] B1 [term own.uw4567 0] B2 [term own.eq45 1]]
  tie_flag own_t1 own.eq4567 own_m1
  eco_flop own_q1 {u_cluster.u_own_lane.middle_quad1_tie$_DFF_P_} {D own_t1}

  eco_cell border_m0 ao22 [list A1 [term border.uw0123 1] A2 [term border.eq23 1] B1 [term border.uw0123 0] B2 [term border.eq01 1]]
  tie_flag border_t0 border.eq0123 border_m0
  eco_flop border_q0 {u_cluster.u_border_lane.middle_quad0_tie$_DFF_P_} {D border_t0}

  # The border lane's quad 1 is pair 45 alone
  eco_flop border_q1 {u_cluster.u_border_lane.middle_quad1_tie$_DFF_P_} [list D [term border.eq45 1]]

  # Opposite-rule selects. A node takes the other side where its keys tie,
  # so its select is uw ^ eq. The quads' selects come last in the cycle, so
  # they take the nearest spares first.
  eco_cell own_select0123 xor2 [list A [term own.uw0123 1] B [term own.eq0123 1]]
  eco_cell own_select0123_n inv {A own_select0123}
  eco_cell own_select4567 xor2 [list A [term own.uw4567 1] B [term own.eq4567 1]]
  eco_cell own_select4567_n inv {A own_select4567}
  eco_cell border_select0123 xor2 [list A [term border.uw0123 1] B [term border.eq0123 1]]
  eco_cell border_select0123_n inv {A border_select0123}
  eco_cell own_select01_n xor2 [list A [term own.uw01 0] B [term own.eq01 1]]
  eco_cell own_select23 xor2 [list A [term own.uw23 1] B [term own.eq23 1]]
  eco_cell own_select23_n inv {A own_select23}
  eco_cell own_select45_n xor2 [list A [term own.uw45 0] B [term own.eq45 1]]
  eco_cell own_select67 xor2 [list A [term own.uw67 1] B [term own.eq67 1]]
  eco_cell border_select01_n xor2 [list A [term border.uw01 0] B [term border.eq01 1]]
  eco_cell border_select23 xor2 [list A [term border.uw23 1] B [term border.eq23 1]]
  eco_cell border_select23_n inv {A border_select23}
  eco_cell border_select45 xor2 [list A [term border.uw45 1] B [term border.eq45 1]]
  eco_cell border_select45_n inv {A border_select45}

  # Opposite-rule winner of the own lane's quad 1, whose candidates 4 to 7
  # hold the positions 5, 6, 8 and 9. Its bits 3 to 0 are s4567, ~s4567,
  # ~s4567 & s45 and (s4567 ? s67 : ~s45).
  eco_cell own_next1_0 ao22 {A1 own_select4567 A2 own_select67 B1 own_select4567_n B2 own_select45_n}
  eco_cell own_next1_1 nor2 {A own_select4567 B own_select45_n}
  eco_flop own_other1_0 {u_cluster.u_own_lane.middle_quad1_other[0]$_DFF_P_} {D own_next1_0}
  eco_flop own_other1_1 {u_cluster.u_own_lane.middle_quad1_other[1]$_DFF_P_} {D own_next1_1}
  eco_flop own_other1_2 {u_cluster.u_own_lane.middle_quad1_other[2]$_DFF_P_} {D own_select4567_n}
  eco_flop own_other1_3 {u_cluster.u_own_lane.middle_quad1_other[3]$_DFF_P_} {D own_select4567}

  # Opposite-rule winner of quad 0, whose candidates 0 to 3 hold the
  # positions 0, 1, 2 and 4. Its bits 3 to 0 are 0, s0123 & s23,
  # s0123 & ~s23 and ~s0123 & s01.
  foreach lane {own border} {
    eco_cell ${lane}_next0_0 nor2 [list A ${lane}_select0123 B ${lane}_select01_n]
    eco_cell ${lane}_next0_1 nor2 [list A ${lane}_select0123_n B ${lane}_select23]
    eco_cell ${lane}_next0_2 nor2 [list A ${lane}_select0123_n B ${lane}_select23_n]
    foreach bit {0 1 2} {
      eco_flop ${lane}_other0_$bit "u_cluster.u_${lane}_lane.middle_quad0_other\[$bit\]\$_DFF_P_" [list D ${lane}_next0_$bit]
    }
  }

  # The border lane's quad 1 is pair 45 alone, with the positions 5 and 6.
  # Its bits 3 to 0 are 0, 1, s45 and ~s45.
  eco_flop border_other1_0 {u_cluster.u_border_lane.middle_quad1_other[0]$_DFF_P_} {D border_select45_n}
  eco_flop border_other1_1 {u_cluster.u_border_lane.middle_quad1_other[1]$_DFF_P_} {D border_select45}

  # Constant bits take the tie cell of the position register's bit, and
  # their flops come last, so that they leave the nearest ones to timed logic
  foreach {lane quad bit} {own 0 3 border 0 3 border 1 2 border 1 3} {
    set position [$block findInst "u_cluster.u_${lane}_lane.middle_quad${quad}_position\[$bit\]\$_DFF_P_"]
    eco_flop ${lane}_other${quad}_$bit "u_cluster.u_${lane}_lane.middle_quad${quad}_other\[$bit\]\$_DFF_P_" \
      [list D [[[$position findITerm D] getNet] getName]]
  }

  # Last rounds. The flops hold the flags, so their outputs and the mux
  # give the inverted flags.
  eco_cell own_m07 ao22 [list A1 [term own.uw0_7 1] A2 own_q1 B1 [term own.uw0_7 0] B2 own_q0]
  eco_cell own_t07 nand2 [list A [term own.eq0_7 0] B own_m07]
  eco_cell own_k08 nand2 [list A [term own.uw0_8 0] B own_t07]
  eco_cell own_t08 nand2 [list A [term own.eq0_8 0] B own_k08]
  eco_cell border_m05 ao22 [list A1 [term border.uw0_5 1] A2 border_q1 B1 [term border.uw0_5 0] B2 border_q0]
  eco_cell border_t05 nand2 [list A [term border.eq0_5 0] B border_m05]

  # Closes with a tie in either lane
  eco_cell own_valid inv [list A [register_output {u_cluster.u_own_lane.middle_valid$_DFF_P_}]]
  eco_cell border_valid inv [list A [register_output {u_cluster.u_border_lane.middle_valid$_DFF_P_}]]
  eco_cell close_tie ao22 {A1 own_valid A2 own_t08 B1 border_valid B2 border_t05} {} {own_t08 border_t05}

  # Toggle, cleared with the close stage
  eco_cell flush inv [list A [register_output {flush$_DFF_P_}]]
  eco_cell toggle_step xor2 {B close_tie} {} {close_tie}
  eco_cell toggle_next nor2 {A flush B toggle_step}
  eco_flop toggle {u_cluster.tie_toggle$_DFF_P_} {D toggle_next}
  eco_join toggle_step A toggle

  # Both rounds of both lanes take the inverted toggle
  eco_cell own_tie_break buf {A toggle} {
    u_cluster.u_own_lane.u_node01.tie_break
    u_cluster.u_own_lane.u_node23.tie_break
    u_cluster.u_own_lane.u_node45.tie_break
    u_cluster.u_own_lane.top_row_nodes.u_node67.tie_break
    u_cluster.u_own_lane.u_node0123.tie_break
    u_cluster.u_own_lane.top_row_nodes.u_node4567.tie_break
  }
  eco_cell border_tie_break buf {A toggle} {
    u_cluster.u_border_lane.u_node01.tie_break
    u_cluster.u_border_lane.u_node23.tie_break
    u_cluster.u_border_lane.u_node45.tie_break
    u_cluster.u_border_lane.u_node0123.tie_break
  }
  eco_cell own_middle_tie_break buf {A toggle} {
    u_cluster.u_own_lane.top_row_final.u_node0_7.tie_break
    u_cluster.u_own_lane.top_row_final.u_node0_8.tie_break
  }
  eco_cell border_middle_tie_break buf {A toggle} {
    u_cluster.u_border_lane.no_top_row_final.u_node0_5.tie_break
  }

  # The copy holds the toggle of the first rounds
  eco_cell toggle_value inv {A toggle}
  eco_flop middle_toggle {u_cluster.middle_tie_toggle$_DFF_P_} {D toggle_value}

  # Where the toggle has flipped since the first rounds, the last rounds
  # take the opposite-rule winners. The outputs are inverted, as the
  # position registers' are.
  foreach lane {own border} near {own_m07 border_m05} {
    eco_cell ${lane}_rule xor2 {A toggle B middle_toggle} {} $near
    eco_cell ${lane}_rule_n inv [list A ${lane}_rule] {} $near
    foreach quad {0 1} {
      foreach bit {0 1 2 3} {
        set position [register_output "u_cluster.u_${lane}_lane.middle_quad${quad}_position\[$bit\]\$_DFF_P_"]
        eco_cell ${lane}_last${quad}_$bit ao22 [list A1 ${lane}_rule A2 ${lane}_other${quad}_$bit \
          B1 ${lane}_rule_n B2 $position] {} [list $position]
        take_loads $position ${lane}_last${quad}_$bit
      }
    }
  }
}

# Sticky saturation bit
#
# next = ~reset & (count_saturate | (sticky & ~view_cut)). The flop holds the
# bit, so its output is inverted. A base whose layout merged the kept
# view_boundary net away gives the cut from the inverter on its register.
proc eco_sticky_saturation {} {
  global block
  set cut ""
  if {[$block findNet view_boundary] ne "NULL"} {
    set cut view_boundary
  } else {
    set cut_register [$block findInst {view_cut_q$_DFF_P_}]
    foreach iterm [[[$cut_register findITerm QN] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
        set cut [[[[$iterm getInst] findITerm Y] getNet] getName]
      }
    }
  }
  if {$cut eq ""} {
    error "ECO: no net of the view cut"
  }

  eco_flop sticky {u_regs.saturation_sticky$_DFF_P_} {} {u_count.count_saturate}
  eco_cell sticky_kept nor2 [list A sticky B $cut] {} {sticky}
  eco_cell sticky_next ao22 [list A1 [register_output {reset$_DFF_P_}] A2 u_count.count_saturate \
    B1 [register_output {reset$_DFF_P_}] B2 sticky_kept] {} {sticky}
  eco_join sticky D sticky_next
  eco_cell sticky_status inv {A sticky} {u_regs.status_reserved}
}

# Open the route for edits, make the changes and route again
global_route -start_incremental
foreach change $::env(ECO_CHANGES) {
  puts "ECO: $change"
  eco_$change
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
puts "ECO: [llength $eco_cells] spare cells connected, $ripped nets ripped up"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Fill as the base does. Nothing was added or moved, so no gap should open.
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $routing_layer_bottom \
  -top_routing_layer $routing_layer_top -verbose 1
run_hook route
set markers [detailed_route -check_only -output_drc $reports/route_drc.rpt]
puts "Route: $markers markers left"

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antennas after detailed route: $antennas"

# Record the spares taken
set record [open $reports/eco_spares.rpt w]
puts $record [format "%-20s %-22s %-22s %8s %8s %10s  %s" label instance master x_um y_um from_um register]
foreach cell $eco_cells {
  lassign $cell label name master x y distance
  set register [expr {[dict exists $eco_registers $label] ? [dict get $eco_registers $label] : "-"}]
  puts $record [format "%-20s %-22s %-22s %8.2f %8.2f %10s  %s" $label $name $master $x $y \
    [expr {$distance < 0 ? "-" : [format %.2f $distance]}] $register]
}
close $record

save_stage 7_route

# Scan chains of the top, one clock each

# Name the port whose clock reaches a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan stitch: the clock of [$inst getName] reaches no port"
}

# Distance along the routing directions
proc manhattan {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Order flops for a short chain from one point to another: nearest
# neighbour first, then two-opt moves between nearby places in the order.
# Each flop is {inst x y}.
proc order_chain {flops start end} {
  set order {}
  set here $start
  set remaining $flops
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $remaining {
      set distance [manhattan $here [lrange $flop 1 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $remaining $best]
    lappend order $flop
    set here [lrange $flop 1 2]
    set remaining [lreplace $remaining $best $best]
  }

  # Reverse a stretch of the order wherever that shortens the chain. The
  # path includes both ports, which stay at its ends.
  set path [concat [list [concat {{}} $start]] $order [list [concat {{}} $end]]]
  set last [expr {[llength $path] - 2}]
  set window 48
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last} {incr i} {
      set a [lrange [lindex $path $i] 1 2]
      set b [lrange [lindex $path [expr {$i + 1}]] 1 2]
      set reach [expr {min($i + $window, $last)}]
      for {set j [expr {$i + 2}]} {$j <= $reach} {incr j} {
        set c [lrange [lindex $path $j] 1 2]
        set d [lrange [lindex $path [expr {$j + 1}]] 1 2]
        set gain [expr {[manhattan $a $b] + [manhattan $c $d] - [manhattan $a $c] - [manhattan $b $d]}]
        if {$gain > 1e-6} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
            [lrange $path [expr {$j + 1}] end]]
          set b [lrange [lindex $path [expr {$i + 1}]] 1 2]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

# Tell whether a flop may end a chain: it is no synchronizer's first stage
# and drives no port already
proc may_end_chain {inst} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Join the flops into one chain from scan_in[chain] to scan_out[chain]
proc connect_chain {chain order} {
  set block [ord::get_db_block]
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {[may_end_chain [lindex $order $index]]} {
      break
    }
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  foreach flop $order {
    set input [$flop findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  free_output_port $out_port
  $out_port connect $previous
  puts "Scan chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]"
}

# Place of a port's pin, or the middle of the west edge before pins exist
proc port_place {name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set die [$block getDieArea]
  return [list 0.0 [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
}

# Stitch the top's scan flops. Those on pclk form one chain; those on clk
# are split into bands of equal count from south to north, one chain a band,
# so that no chain crosses clocks and none needs a lockup latch.
proc stitch_die_scan {first count pclk_chain limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set domains [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port $inst]
    if {![dict exists $domains $clock]} {
      error "scan stitch: [$inst getName] runs on $clock, which has no chain"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  set core_flops [lsort -real -index 2 [dict get $domains clk]]
  set length [expr {([llength $core_flops] + $count - 1) / $count}]
  if {$length > $limit || [llength [dict get $domains pclk]] > $limit} {
    error "scan stitch: chains of $length flops on clk are over the limit of $limit"
  }
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set band [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    set order [order_chain $band [port_place "scan_in\[$chain\]"] [port_place "scan_out\[$chain\]"]]
    connect_chain $chain [lmap flop $order {lindex $flop 0}]
  }

  set order [order_chain [dict get $domains pclk] [port_place "scan_in\[$pclk_chain\]"] \
    [port_place "scan_out\[$pclk_chain\]"]]
  connect_chain $pclk_chain [lmap flop $order {lindex $flop 0}]
}

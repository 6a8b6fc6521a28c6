# Scan chains stitched by location

# Free an output port, removing the buffers and ties that then drive nothing
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch every scan flop into chains from scan_in[i] to scan_out[i]. The
# flops are split into horizontal bands of equal count, one for each chain.
# A chain runs east along the lower half of its band and back west along the
# upper half, so that both of its ends lie near the west edge.
proc stitch_scan {chains limit} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  set length [expr {($total + $chains - 1) / $chains}]
  if {$length > $limit} {
    error "scan stitch: $total flops need chains of $length, over the limit of $limit"
  }

  set flops [lsort -integer -index 2 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [lmap entry [concat $east $west] {lindex $entry 0}]

    # End the chain on a flop that neither is a synchronizer's first stage
    # nor drives a port already
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      set flop [lindex $order $index]
      set net [[$flop findITerm QN] getNet]
      if {![string match *stage1* [$flop getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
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
    puts "Scan chain $chain: [llength $order] flops"
  }
}

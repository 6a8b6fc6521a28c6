# csc_slice clock tree

# Targets, in ps. The tree is estimated on M5, where its trunks will run,
# and built of large buffers. The die balances its own registers against
# this tree through the slice's timing view, so its latency is held as well
# as its skew. This floorplan gives about 270 ps at the slow corner.
set clock_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 50
set clock_latency_limit 300

# SRAM masters whose clock pins hang on the register tree
set sram_masters {fakeregfile_128x64 fakeram7_256x32}

# Disconnect the clock pins of the SRAMs that hang on the clock port's own
# net, and return them as {iterm net} pairs. The tree builder would give
# them a tree of their own, clocked well before the registers that talk to
# them. Pins behind a clock gate stay, because the builder balances a gated
# branch against the rest of the tree.
proc hold_macro_clocks {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [lindex [get_lib_pins -quiet "*/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"] 0]
      if {$pin eq "" || ![get_property $pin is_clock]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        continue
      }
      lappend held [list $iterm $net]
      $iterm disconnect
    }
  }
  return $held
}

# List the leaf nets of the tree that a clock port drives: nets reached
# through buffers alone, never through a clock gate, that reach at least one
# register. Each entry is {net x y}, the place of its driver.
proc ungated_leaves {port_net} {
  set leaves {}
  set front [list $port_net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          incr registers
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {$registers > 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
    }
    set front $next
  }
  return $leaves
}

# Give the held pins near each leaf of the ungated register tree a buffer
# of their own, beside that leaf's buffer and driven from the same net, so
# that they are clocked with the leaf's registers without loading it
proc hang_macro_clocks {held} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set groups [dict create]
  foreach entry $held {
    lassign $entry iterm root
    if {![dict exists $leaves $root]} {
      dict set leaves $root [ungated_leaves $root]
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance Inf
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net leaf_x leaf_y
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$length < $distance} {
        set nearest $net
        set distance $length
      }
    }
    if {$nearest eq ""} {
      error "clock: no leaf of [$root getName] reaches a register, so [[$iterm getInst] getName] cannot hang on one"
    }
    dict lappend groups $nearest $iterm
  }

  dict for {leaf iterms} $groups {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf_buffer [$driver getInst]
      }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set macro_name [regsub -all {[^A-Za-z0-9_]} [[[lindex $iterms 0] getInst] getName] _]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_name]
    set net [odb::dbNet_create $block clknet_macro_$macro_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net

    # Place it between the leaf buffer and the pins
    set box [$leaf_buffer getBBox]
    set pin [[lindex $iterms 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$pin xMin]) / 2}] [expr {([$box yMin] + [$pin yMin]) / 2}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm connect $net
      puts "Clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName], beside [$leaf_buffer getName]"
    }
  }
}

# List the sinks. The count banks' SRAM clocks lie behind their clock
# gates, and the trim and ring memories sit on the root net.
report_clock_sinks

# Take the SRAM clock pins off the clock root before the tree is built
set held [hold_macro_clocks $sram_masters]
puts "Clock: [llength $held] macro clock pins held off the tree"

# Build the tree
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
run_hook cts

# Hang the held pins beside the nearest leaves of the ungated register tree
hang_macro_clocks $held

# Give a clock that the builder left without a buffer one at its root
buffer_bare_clocks $clock_root_buffer

# Check the latency at the registers
estimate_parasitics -placement
check_clock_latency $clock_latency_limit

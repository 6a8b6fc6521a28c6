# Clock tree helpers

# Tell whether an instance is a register, whose clock pin is a sink of the tree
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Disconnect the clock pins of the named macros that hang on a clock port's
# own net, and return them as {iterm net} pairs. The tree builder would give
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
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

# Put a buffer at the root of every clock port net that drives its sinks
# directly. The tree builder leaves a clock of a few registers so, and a
# tree needs at least one cell.
proc buffer_bare_clocks {buffer} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      set bare 0
      foreach iterm [$net getITerms] {
        if {[is_register [$iterm getInst]] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set bare 1
        }
      }
      if {$bare} {
        set name [$net getName]
        insert_buffer -net $name -buffer_cell $buffer -buffer_name ${name}_root -net_name ${name}_tree
        puts "Clock: [get_full_name $clock] had no tree, now buffered at its root"
      }
    }
  }
}

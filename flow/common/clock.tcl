# Clock tree helpers

# Tell whether an instance is a register, whose clock pin is a sink of the tree
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Print the sinks of each clock port: registers, clock gates and the clock
# pins of macros and blocks, found through buffers and clock gates
proc report_clock_sinks {} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set registers 0
      set gates 0
      set macros [dict create]
      set front [list [$bterm getNet]]
      while {[llength $front] > 0} {
        set next {}
        foreach net $front {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
              set place [expr {[llength [$net getBTerms]] ? "root" : "behind"}]
              dict incr macros "$master $place"
            } elseif {[is_register $inst]} {
              incr registers
            } elseif {[regexp {^(ICG|BUF|INV)} $master]} {
              if {[string match ICG* $master]} {
                incr gates
              }
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet]
                }
              }
            }
          }
        }
        set front $next
      }
      puts "Clock: [get_full_name $clock] reaches $registers registers and $gates clock gates"
      dict for {key count} $macros {
        lassign $key master place
        puts "Clock: [get_full_name $clock] reaches $count $master clock pins, [expr {$place eq "root" ? "on the root net" : "behind buffers or gates"}]"
      }
    }
  }
}

# Print the earliest and latest arrival of each clock at its registers,
# macros and blocks left out, and stop where the latest exceeds the limit
proc check_clock_latency {limit} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] $arrival
    }
  }
  if {![dict size $arrivals]} {
    error "clock: no register has a clock arrival, so the latency cannot be checked"
  }
  set over {}
  dict for {clock values} $arrivals {
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "Clock: %s latency at %d registers %.1f to %.1f ps, limit %.1f ps" $clock [llength $values] \
      $earliest $latest $limit]
    if {$latest > $limit} {
      lappend over $clock
    }
  }
  if {[llength $over]} {
    error "clock: the latency of [join $over {, }] exceeds the limit of $limit ps"
  }
}

# Read a clock tree table of a timing view at the given input slew. The
# timer adds this latency only into its summaries, never at a single pin,
# so the table is read from the view itself.
proc view_tree_delay {text table slew} {
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "the view has no clk pin"
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set pattern [string map [list TABLE $table] {timing_type : TABLE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $pin_text -> template values]} {
    error "the view's clk pin has no $table clock tree path"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "the view has no table template $template"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set at 1} {$at < [llength $index]} {incr at} {
    set low [lindex $index $at-1]
    set high [lindex $index $at]
    if {$slew <= $high || $at == [llength $index] - 1} {
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values $at-1] + $share * ([lindex $values $at] - [lindex $values $at-1])}]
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

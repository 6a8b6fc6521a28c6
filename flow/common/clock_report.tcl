# Clock latency at the port registers

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]

puts "Clock report: $level, $corner corner"
set_thread_count $::env(TIMING_THREADS)
source [file join [file dirname [info script]] clock.tcl]

# Stop at once on a missing input
foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_DATABASE) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    puts "Clock report: FAIL, cannot read $file"
    exit 1
  }
}

# Read one corner and the routed level, constrained as in sign-off
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)
read_spef $::env(CLOCK_SPEF)
set clock_tree_built 1
source $::env(CLOCK_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Collect the registers, without the macros
set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro]} {
    dict set registers [get_full_name $cell] $pin
  }
}

# Find the registers that the input ports feed and those that drive the
# output ports. The walk stops at the first register, and inputs held by
# case analysis reach nothing.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set port_registers {inputs {} outputs {}}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers inputs $name [dict get $registers $name]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers outputs $name [dict get $registers $name]
  }
}

# Measure each register's insertion delay, midway between the early and
# the late arrival of the rising edge, and group them by clock
set latency {}
foreach side {inputs outputs} {
  dict for {name pin} [dict get $port_registers $side] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      dict lappend latency [list [get_name $clock] $side] [list $name $early $late [expr {($early + $late) / 2.0}]]
      dict lappend latency [list [get_name $clock] all] [list $name $early $late [expr {($early + $late) / 2.0}]]
    }
  }
}
if {![dict size $latency]} {
  puts "Clock report: FAIL, no clocked register at the ports of $level"
  exit 1
}

# Tabulate the latency and skew of each clock at its port registers
set lines [list "Clock latency at the port registers of $level, $corner corner (ps)" ""]
lappend lines [format "%-6s %-8s %9s %9s %9s %9s %9s %9s" clock ports registers earliest mean latest skew "off mean"]
set means {}
foreach key [lsort [dict keys $latency]] {
  lassign $key clock side
  set rows [dict get $latency $key]
  set earliest [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
  set latest [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
  set middles [lmap row $rows { lindex $row 3 }]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set apart [tcl::mathfunc::max {*}[lmap middle $middles { expr {abs($middle - $mean)} }]]
  dict set means $key $mean
  lappend lines [format "%-6s %-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $side [llength $rows] $earliest $mean \
    $latest $skew $apart]
}

# Name the registers farthest from the mean of each clock
lappend lines ""
foreach key [lsort [dict keys $latency]] {
  lassign $key clock side
  if {$side ne "all"} {
    continue
  }
  set mean [dict get $means $key]
  set rows [lsort -real -index 3 [dict get $latency $key]]
  foreach row [list [lindex $rows 0] [lindex $rows end]] {
    lappend lines [format "%-6s %+8.1f  %s" $clock [expr {[lindex $row 3] - $mean}] [lindex $row 0]]
  }
}

# Compare the tree's arrival at each slice clock pin, plus the slice's own
# latency from its timing view, with the die's port registers
if {[info exists ::env(SLICE_VIEW_LIB)] && $::env(SLICE_VIEW_LIB) ne ""} {
  set channel [open $::env(SLICE_VIEW_LIB)]
  set view [read $channel]
  close $channel
  set top_mean [dict get $means [list clk all]]
  lappend lines "" "Slice clock pins against the die's port registers (mean [format %.1f $top_mean] ps)" ""
  lappend lines [format "%-9s %9s %9s %9s %9s %9s %9s %9s" slice "pin early" "pin late" slew "view min" \
    "view max" "at regs" "off mean"]
  foreach cell [get_cells * -filter "ref_name == csc_slice"] {
    set pin [get_pins [get_full_name $cell]/clk]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set inner_min [view_tree_delay $view min $slew]
    set inner_max [view_tree_delay $view max $slew]
    set inside [expr {($early + $inner_min + $late + $inner_max) / 2.0}]
    lappend lines [format "%-9s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f" [get_full_name $cell] $early $late $slew \
      $inner_min $inner_max $inside [expr {$inside - $top_mean}]]
  }
}

# Write the tables
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

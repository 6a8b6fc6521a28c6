# Flat timing of the die

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_REPORTS)
file mkdir $reports
set failures {}

puts "Flat timing: mode $mode, $corner corner"
set_thread_count $::env(TIMING_THREADS)

# Stop at once on a missing input
foreach file [concat $::env(TIMING_LIBS) $::env(DIE_NETLIST) $::env(DIE_SPEF) $::env(SLICE_NETLIST) \
    $::env(SLICE_SPEF) $::env(TIMING_SDC)] {
  if {![file readable $file]} {
    puts "Flat timing: FAIL, cannot read $file"
    exit 1
  }
}

# Read one corner's views and both netlists. The slices keep their own
# hierarchy, so that each instance takes the slice's parasitics by path.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(DIE_NETLIST)
if {![link_design -hier -no_black_boxes csc_die]} {
  puts "Flat timing: FAIL, the die links a cell that no view or netlist defines"
  exit 1
}
set slices [get_cells * -filter "ref_name == csc_slice"]
if {![llength $slices]} {
  puts "Flat timing: FAIL, the die holds no csc_slice instance"
  exit 1
}
set slice_names [lmap slice $slices { get_full_name $slice }]
puts "Flat timing: [llength [get_cells -hierarchical *]] cells, slices [join $slice_names {, }]"

# Read the die's parasitics and the slice's once for each instance
read_spef $::env(DIE_SPEF)
foreach slice $slice_names {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Constrain the mode as sign-off does. The constraints set the derates (5%
# early and late, 10% on the SRAMs, which have a typical view only) and
# count the port budgets from the tree's mean arrival. A tightened core
# period can be given for a trial.
if {[info exists ::env(TIMING_CLK_PERIOD)] && $::env(TIMING_CLK_PERIOD) ne ""} {
  set clk_period $::env(TIMING_CLK_PERIOD)
  puts "Flat timing: core period set to $clk_period ps"
}
set clock_tree_built 1
source $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Check that every driver with a load has its wires. The search stops
# after a hundred bare drivers, because a lost file leaves thousands.
report_parasitic_annotation -report_unannotated > $reports/unannotated.rpt
set channel [open $reports/unannotated.rpt]
set annotation [split [read $channel] "\n"]
close $channel
set bare 0
foreach line $annotation {
  if {$bare >= 100} {
    break
  }
  if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
    lappend failures "$count drivers with part of their wires"
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set loads [lmap reached [get_fanout -from $pin -pin_levels 1] {
      if {[get_cells -of_objects $reached] eq [get_cells -of_objects $pin]} continue
      set reached
    }]
  } else {
    set loads [lrange [get_fanout -from [get_ports $name] -pin_levels 1] 1 end]
  }
  if {[llength $loads]} {
    incr bare
    puts "Flat timing: no parasitics on the net of $name"
  }
}
if {$bare} {
  lappend failures "loaded drivers without parasitics ([expr {$bare < 100 ? $bare : "100 or more"}])"
}

# Check the constraints. Only the unread inputs that are named may stay
# unconstrained.
check_setup -verbose > $reports/check_setup.rpt
set channel [open $reports/check_setup.rpt]
set warning ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    if {![string match "*unconstrained endpoints*" $warning]} {
      lappend failures $warning
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "*unconstrained endpoints*" $warning]} {
    set expected 0
    foreach pattern $::env(TIMING_UNREAD_INPUTS) {
      if {[string match $pattern $name]} {
        set expected 1
      }
    }
    if {!$expected} {
      lappend failures "unconstrained endpoint $name"
    }
  }
}
close $channel

# Report the worst paths
puts "Flat timing: timing $mode at the $corner corner"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/hold.rpt

# Gather the slice pins by port, without the clock
set port_pins {}
set port_direction {}
foreach slice $slice_names {
  foreach pin [get_pins $slice/*] {
    set port [regsub {\[\d+\]$} [get_property $pin name] {}]
    if {$port eq "clk"} {
      continue
    }
    dict lappend port_pins $port $pin
    dict set port_direction $port [get_property $pin direction]
  }
}
set boundary [concat {*}[dict values $port_pins]]
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/boundary_hold.rpt

# Find the worst path of a side, through the given pins and to the given
# endpoints, or anywhere
proc worst_path {side {through {}} {ends {}}} {
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $through]} {
    lappend options -through $through
  }
  if {[llength $ends]} {
    lappend options -to $ends
  }
  set worst {}
  foreach end [find_timing_paths {*}$options] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Read the worst slack at each slice port from the die's timing through
# the slice's views, in ps. That report keeps the worst path of each
# endpoint only. A slice input is an endpoint there, but a slice output is
# seen only at the top registers whose worst path starts at it, so those
# registers are kept to time the same paths flat.
set view_port {}
set view_ends {}
set view_reference {}
set view_worst {}
set view_total {max 0.0 min 0.0}
if {$::env(VIEW_TIMING) ne ""} {
  set view_facts [file join $::env(VIEW_TIMING) sta.tsv]
  if {![file readable $view_facts]} {
    puts "Flat timing: FAIL, cannot read the timing through the views, $view_facts (an empty VIEW_TIMING leaves the comparison out)"
    exit 1
  }
  set channel [open $view_facts]
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "worst"} {
      dict set view_worst [lindex $fields 1] [expr {1000.0 * [lindex $fields 2]}]
    }
    set clock_at [lsearch -exact $fields -clock]
    set reference_at [lsearch -exact $fields -reference_pin]
    if {[lindex $fields 0] eq "sdc" && $clock_at > 0 && $reference_at > 0} {
      dict set view_reference [string range [lindex $fields $clock_at+1] 7 end] \
        [string range [lindex $fields $reference_at+1] 5 end]
    }
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side role - slack endpoint startpoint
    set slack [expr {1000.0 * $slack}]
    if {$slack < 0} {
      dict set view_total $side [expr {[dict get $view_total $side] + $slack}]
    }
    if {[regexp {^u_slice\d+/([^\[]+)} $startpoint -> port]} {
      dict lappend view_ends [list $port $side] $endpoint
    } elseif {![regexp {^u_slice\d+/([^\[]+)} $endpoint -> port]} {
      continue
    }
    set key [list $port $side]
    if {![dict exists $view_port $key] || $slack < [dict get $view_port $key]} {
      dict set view_port $key $slack
    }
  }
  close $channel
  puts "Flat timing: timing through the views read from $view_facts"
}

# Sum up the whole die
set summary [list "Flat timing of csc_die, mode $mode, $corner corner (ps)" ""]
set flat_worst {}
lappend summary [format "%-8s %10s %10s %10s %10s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach side {max min} {
  dict set flat_worst $side [worst_slack -$side]
}
lappend summary [format "%-8s %10.1f %10.1f %10.1f %10.1f" flat [dict get $flat_worst max] \
  [total_negative_slack -max] [dict get $flat_worst min] [total_negative_slack -min]]
if {[dict size $view_worst] == 2} {
  lappend summary [format "%-8s %10.1f %10.1f %10.1f %10.1f" views [dict get $view_worst max] \
    [dict get $view_total max] [dict get $view_worst min] [dict get $view_total min]]
}
lappend summary ""

# Name the register from whose clock arrival the port budgets count. Here
# the mean arrival takes in the slices' registers as well.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [at_mean_arrival $name]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    continue
  }
  lappend summary "Port budgets of $name count from [get_full_name [lindex $reference $at+1]]"
  if {[dict exists $view_reference $name]} {
    lappend summary "  and through the views from [dict get $view_reference $name]"
  }
}
lappend summary ""
foreach {side label} {max setup min hold} {
  lassign [worst_path $side] slack startpoint endpoint
  lappend summary [format "%-15s %8.1f  %s -> %s" "worst $label" $slack $startpoint $endpoint]
  lassign [worst_path $side $boundary] slack startpoint endpoint
  lappend summary [format "%-15s %8.1f  %s -> %s" "boundary $label" $slack $startpoint $endpoint]
}

# Compare each slice port, flat against the views
lappend summary "" [format "%-22s %-4s %11s %11s %11s %11s" "slice port" dir "setup views" "setup flat" \
  "hold views" "hold flat"]
set untimed {}
set gaps {}
foreach port [lsort [dict keys $port_pins]] {
  set row [list $port [expr {[dict get $port_direction $port] eq "input" ? "in" : "out"}]]
  set timed 0
  foreach side {max min} {
    set view_slack [expr {[dict exists $view_port [list $port $side]] ? [dict get $view_port [list $port $side]] : ""}]
    set ends {}
    foreach name [expr {[dict exists $view_ends [list $port $side]] ? [dict get $view_ends [list $port $side]] : {}}] {
      set end [concat [get_pins -quiet $name] [get_ports -quiet $name]]
      if {![llength $end]} {
        lappend failures "the endpoint $name of the timing through the views is not in the flat design"
      }
      lappend ends {*}$end
    }
    set flat_slack [lindex [worst_path $side [dict get $port_pins $port] $ends] 0]
    if {$view_slack ne "" || $flat_slack ne ""} {
      set timed 1
    }
    lappend row [expr {$view_slack eq "" ? "-" : [format %.1f $view_slack]}]
    lappend row [expr {$flat_slack eq "" ? "-" : [format %.1f $flat_slack]}]
    if {$view_slack ne "" && $flat_slack ne ""} {
      dict lappend gaps $side [list [expr {$flat_slack - $view_slack}] $port]
    }
  }
  if {$timed} {
    lappend summary [format "%-22s %-4s %11s %11s %11s %11s" {*}$row]
  } else {
    lappend untimed $port
  }
}
if {[llength $untimed]} {
  lappend summary "" "No timed path through the slice ports [join $untimed {, }]"
}

# Give the range of flat minus view slack. A positive gap is margin that
# the views give away, a negative one is slack that they promise in vain.
if {[dict size $gaps]} {
  lappend summary ""
}
foreach {side label} {max setup min hold} {
  if {![dict exists $gaps $side]} {
    continue
  }
  set sorted [lsort -real -index 0 [dict get $gaps $side]]
  lassign [lindex $sorted 0] low low_port
  lassign [lindex $sorted end] high high_port
  lappend summary [format "Flat minus views, %s: %+.1f ps (%s) to %+.1f ps (%s)" $label $low $low_port $high $high_port]
}

# Judge the slack
foreach {side label} {max setup min hold} {
  if {[dict get $flat_worst $side] < 0} {
    lappend failures [format "negative %s slack, %.1f ps" $label [dict get $flat_worst $side]]
  }
}

# Write the summary
lappend summary ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend summary "FAIL: $failure"
  }
} else {
  lappend summary "PASS"
}
set channel [open $reports/summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
exit [expr {[llength $failures] ? 1 : 0}]

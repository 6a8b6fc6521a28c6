# csc_die clock tree

# Targets, in ps. The tree is estimated on M5 and built of large buffers,
# as in the slice. Its latency is set by the slices, because the top's
# registers wait for each slice's own tree behind its clock pin. The pins
# are reached in about 210 ps, and the slice's tree may take up to its own
# limit of 300 ps. With the skew limit that is about 535 ps, within the
# limit of 550 ps.
set clock_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 50
set clock_latency_limit 550

# List the sinks. Each slice's clock pin is one sink of clk, and the top
# has no SRAM, so nothing is held off the tree.
report_clock_sinks

# Read the slices' insertion delay from each view. The builder adds it at
# the slice's clock pin, so that the top's registers, the port registers
# among them, are balanced against the slices' own registers. A view
# without it would have the pins balanced as plain registers, and every path
# between the top and a slice would see the whole slice tree as skew.
set views [dict create]
foreach view [lsearch -all -inline -glob [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] */csc_slice_*.lib] {
  set channel [open $view]
  dict set views $view [read $channel]
  close $channel
  foreach table {min max} {
    if {[catch {view_tree_delay [dict get $views $view] $table 0} message]} {
      error "clock: [file tail $view]: $message"
    }
  }
  puts "Clock: [file tail $view] gives the slice's insertion delay at clk"
}

# Build the tree
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
run_hook cts

# Give a clock that the builder left without a buffer one at its root
buffer_bare_clocks $clock_root_buffer

# Check the latency at the top's registers
estimate_parasitics -placement
check_clock_latency $clock_latency_limit

# Report the balance at the slow corner: each slice's registers, by the
# late arrival at its clock pin and its view's insertion delay, against the
# mean late arrival at the registers of the hit and stream ports
set port_pins [concat [get_fanout -from [get_ports hit_*] -endpoints_only] \
  [get_fanin -to [get_ports m_axis_*] -startpoints_only]]
set port_arrivals {}
foreach pin $port_pins {
  if {[get_property $pin is_port]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    lappend port_arrivals [get_property $clock_pin arrival_max_rise]
  }
}
if {![llength $port_arrivals]} {
  error "clock: no register found at the hit and stream ports"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set slow_view [lindex [lsearch -all -inline -glob $::env(SLOW_LIBS) */csc_slice_*.lib] 0]
puts [format "Clock: %d port registers at %.1f ps on average" [llength $port_arrivals] $port_mean]
foreach slice [get_cells * -filter "ref_name == csc_slice"] {
  set pin [get_pins [get_full_name $slice]/clk]
  set arrival [get_property $pin arrival_max_rise]
  set inside [view_tree_delay [dict get $views $slow_view] max [get_property $pin slew_max_rise]]
  puts [format "Clock: %s pin %.1f ps, registers %.1f ps, %+.1f ps from the port registers" [get_full_name $slice] \
    $arrival [expr {$arrival + $inside}] [expr {$arrival + $inside - $port_mean}]]
}

# Synthesis of one unit for its area

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as the level synthesis does, so that the areas compare
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the unit, with its parameters given as NAME=VALUE
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Hold the kept nets and the clock gates, as the level synthesis does
set kept {}
foreach pattern $::env(SYNTH_KEEP_NETS) {
  set kept [concat $kept [get_nets -quiet -hierarchical $pattern]]
}
if {[llength $kept] > 0} {
  set_dont_touch $kept
}
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Map and report
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_netlist $out/$top.v

# List the worst paths between registers, and the worst path into each group
# of cells named. Paths into the SRAM pins read about -1,240 ps with the
# kit's views and stay out.
report_checks -path_count 20 -format end -slack_min -1000 > $out/paths.rpt
set group 0
foreach pattern $::env(SYNTH_REPORT_TO) {
  incr group
  report_checks -slack_min -1000 -to [get_cells -hierarchical $pattern] > $out/paths_$group.rpt
}

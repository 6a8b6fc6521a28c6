# csc_die metal-only change

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Hold the changed slice's abstract to the base's. The die's routed top
# stands only if the slice keeps its outline, pins and blockages, so any
# difference stops the stage.
proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
if {[file_text $::env(ECO_BASE_LEF)] ne [file_text $::env(ECO_SLICE_LEF)]} {
  error "ECO: the changed slice's abstract $::env(ECO_SLICE_LEF) differs from the base's $::env(ECO_BASE_LEF)"
}
puts "ECO: the changed slice's abstract equals the base's"

# Time the routed base top against the changed slice's models
load_corners $::env(ECO_BASE) 1
read_spef $::env(ECO_BASE_SPEF)
report_corners eco

# Take nothing from the spares while the top meets timing at both corners.
# A miss here needs a change of the top's own, which this stage does not make.
set out [open $reports/eco_timing.rpt w]
set missed {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts $out [format "%-5s setup %7.1f ps  hold %7.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend missed $corner
  }
}
puts $out "spare cells taken: 0"
close $out
puts [file_text $reports/eco_timing.rpt]
if {[llength $missed]} {
  error "ECO: the top misses timing with the changed slice at: $missed"
}

# Write the top unchanged for the final stage
write_db $::env(RESULTS_DIR)/7_route.odb

# Synthesis of one level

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

# Keep every register of the RTL under its own name and polarity, because
# the register-level checks and the scan swap go by them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and constraints
read_rtl -top $top $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Hold the nets for metal-only changes
set kept {}
foreach pattern $::env(SYNTH_KEEP_NETS) {
  set kept [concat $kept [get_nets -quiet -hierarchical $pattern]]
}
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

# Hold the clock gates. An always-enabled gate would go without this.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Map and write
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

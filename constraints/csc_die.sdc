# csc_die timing constraints
#
# Times are in ps and capacitances in fF. This file is the layout flow's
# constraint set and leaves scan_en and test_mode free, so that functional
# and shift paths are timed and repaired together. The sign-off modes read
# it after their own settings: csc_die_func.sdc holds both pins at 0, and
# csc_die_shift.sdc holds test_mode at 1 and times scan_en at the shift
# period.

if {![info exists clk_period]} {
  set clk_period 1111
}
if {![info exists pclk_period]} {
  set pclk_period 10000
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to the core clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files and the trim RAMs have a typical view only, so their
# delays take a 10% derate in place of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Port environment
#
# The link deserializers, the APB requester and the tester drive the inputs
# from flops next to the die, and the clocks come from buffers of the chip's
# clock tree. A BUFx2 stands for all of them. Each output goes to one flop
# of the receiving block over about 50 um of wire, 10 fF with its data pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Source the helper after the clocks and the loads, so that the budgets below
# count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Hit streams
set_input_delay {*}$core_outside -max 500 [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {hit_valid[*] hit_data[*]}]

# View drain
set_output_delay {*}$core_outside -max 445 [get_ports {m_axis_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_*}]

# APB
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan. The tester takes half of the period on each side. Chains 0 to 67
# run on clk, chain 68 on pclk.
set scan_share 0.5
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 68} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {$scan_share * $clk_period}] [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core_outside -max [expr {$scan_share * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# Scan enable and test mode change only in shift mode, whose clocks have a
# period of 10 ns, and are held at 0 in functional mode. This file leaves
# them free, so the layout flow would time their trees against the core
# period. Give those paths the nine core periods that one shift cycle spans.
# The sign-off mode files set timing_mode and leave the exception out: func
# holds both pins, and shift times scan_en against its own 10 ns period
# with no exception, so the shift mode's timing is the proof that these
# paths fit one shift cycle.
if {![info exists timing_mode]} {
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
}

set_input_delay {*}$apb_outside -max [expr {$scan_share * $pclk_period}] [get_ports {scan_in[68]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[68]}]
set_output_delay {*}$apb_outside -max [expr {$scan_share * $pclk_period}] [get_ports {scan_out[68]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[68]}]

# In shift mode the tester drives scan_en against both shift clocks, and
# pclk clocks chain 68 and the APB clock gate. Give scan_en a pclk budget
# there as well, so that its tree into that domain is timed for setup and
# hold. The crossing's bound alone would leave its hold there untimed.
if {[info exists timing_mode] && $timing_mode eq "shift"} {
  set_input_delay {*}$apb_outside -max [expr {$scan_share * $pclk_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
}

# Resets
#
# rst_n and presetn are asynchronous and reach only the reset synchronizers,
# or every flop of their domain through the scan bypass. The input delay of
# 0 only gives the timer a start point. Bound each to one period of its
# domain, so that the release meets the first flop stage, and take the hold
# check off because no clock launches them.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# APB crossing
#
# Address, data and response cross in both directions beside a request or
# acknowledge level that passes a two-flop synchronizer. The words are held
# from that level's change until the other side answers, so they must only
# arrive within one core period, before the synchronizer's second flop can
# show the level. The hold check goes, because the launching clock has no
# fixed phase to the capturing one.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The scan pins reach the pclk registers too, through their scan enables
# and the reset bypass. Where they are left free, those paths would take the
# crossing's bound of one core period, so they get the same nine periods of
# a shift cycle as above.
if {![info exists timing_mode]} {
  set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks pclk] [expr {9 * $clk_period}]
}

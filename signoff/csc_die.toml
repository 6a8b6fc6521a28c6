# csc_die sign-off: eight hardened slices of release 1.0 and the routed
# top of release 1.0 with its two changes in metal (view cut at a stop, APB
# access across a core reset)
include = "signoff/csc_die.limits.toml"
design = "designs/csc_die.json"

[vars]
slice_views = "build/csc_slice/views"

# The patches change the top's sequencer and core registers, so the
# patched top is synthesized again for the comparison
[files]
synth = "build/csc_die_mend/synth/csc_die.v"
def = "build/csc_die_mend/8_final.def"
gds = "build/csc_die_mend/8_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "csc_slice"
lef = "$slice_views/csc_slice.lef"
gds = "build/csc_slice/8_final.gds"
lib = { slow = "$slice_views/csc_slice_slow.lib", typical = "$slice_views/csc_slice_typical.lib", fast = "$slice_views/csc_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/csc_die_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_die_shift.sdc"]

# Ports that the locked budgets leave open: clocks, resets and scan. A
# BUFx2 stands for the package driver and 10 fF for the board side.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the top's scan_out low"

# APB4's protection bits carry nothing that this completer serves
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the interface leaves apb_pprot unused, so no register reads it"

# APB crossing: four-phase request and acknowledge levels and the core's
# ready level, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_core_regs.acknowledge", "u_core_regs.core_ready"]
reason = "request, acknowledge and ready levels of the APB handshake, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
reason = "captured with the request and held until the acknowledge, so they are stable whenever the synchronized request lets the core side take them"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data", "u_core_regs.response_error"]
reason = "held from the acknowledge until the request falls, and taken on the APB side only behind the synchronized acknowledge"

# Resets enter each domain through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.stage1", "u_apb_reset.stage1"]
modes = ["func"]
reason = "each reset reaches its domain only through its two-flop reset synchronizer; test_mode bypasses them in scan alone"

# In shift mode test_mode takes each reset pin around its synchronizer to
# the flops of its domain, and scan_en is free, so the capture after a load
# sees the pin. The tester drives it there as a control input of the test.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode at 1 the reset bypass drives each domain's flops from the pin, which the tester sets as a control input of the scan test; its paths keep the constraints' bound of one shift period"

# Metal only. The top's spares are connected on the routed top of release
# 1.0 and no cell is added, moved or removed, which base_layers holds for
# the layers below M1. The changed nets are rerouted on every layer from M2
# to M7, so no metal layer is listed.
[frozen]
start = "build/csc_die/8_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# csc_die sign-off: eight hardened slices and the top logic
include = "signoff/csc_die.limits.toml"
design = "designs/csc_die.json"

[vars]
slice_views = "build/csc_slice/views"

[files]
synth = "build/csc_die/synth/csc_die.v"
def = "build/csc_die/4_place.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "csc_slice"
lef = "$slice_views/csc_slice.lef"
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

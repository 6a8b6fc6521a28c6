# csc_slice sign-off: the hardened slice, tested where it stands in the die bench
include = "signoff/csc_slice.limits.toml"
design = "designs/csc_slice.json"

[files]
synth = "build/csc_slice/synth/csc_slice.v"
def = "build/csc_slice/8_final.def"
gds = "build/csc_slice/8_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/csc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_slice_shift.sdc"]

# Every port is driven by a top flop or a leaf buffer, and loads one top
# flop through a short channel wire; the top takes 60% of the period on each
# side (constraints/csc_slice.sdc).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6666]
output_ns = [0.0, 0.6666]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# csc_slice_b sign-off: the stepping B slice, tested where it stands in the stepping B die bench
include = "signoff/csc_slice.limits.toml"
design = "designs/csc_slice_b.json"

[files]
synth = "build/csc_slice_b/synth/csc_slice.v"
def = "build/csc_slice_b/8_final.def"
gds = "build/csc_slice_b/8_final.gds"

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

# A decision word carries its whole key, but the decision table is indexed
# by the low five bits of the key's arrival cycle and never compares the
# column: a slice takes at most one halo hit a cycle, so five bits of the
# cycle name the key for the whole life of a decision.
[[allow]]
what = "unread_input"
names = ["south_dec_in_data[7]", "south_dec_in_data[8]", "south_dec_in_data[9]", "south_dec_in_data[10]", "south_dec_in_data[25]", "south_dec_in_data[26]", "south_dec_in_data[27]", "south_dec_in_data[28]"]
reason = "the decision table is indexed by the low five bits of the key cycle and does not compare the key column"

# The slice resets from a top flop and has no reset synchronizer for the
# test mode to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer or test logic inside the slice; the port keeps every slice's scan interface alike"

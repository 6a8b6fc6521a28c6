# csc_slice_respin sign-off, both changes of the respin in metal on the routed base slice
include = "signoff/csc_slice.limits.toml"
design = "designs/csc_slice_respin.json"

[files]
synth = "build/csc_slice_respin/synth/csc_slice.v"
def = "build/csc_slice_respin/8_final.def"
gds = "build/csc_slice_respin/8_final.gds"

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

# The port budgets are the base slice's (signoff/csc_slice.toml)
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

[[allow]]
what = "unread_input"
names = ["south_dec_in_data[7]", "south_dec_in_data[8]", "south_dec_in_data[9]", "south_dec_in_data[10]", "south_dec_in_data[25]", "south_dec_in_data[26]", "south_dec_in_data[27]", "south_dec_in_data[28]"]
reason = "the decision table is indexed by the low five bits of the key cycle and does not compare the key column"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer or test logic inside the slice; the port keeps every slice's scan interface alike"

# Metal only. The spares are connected on the routed base and no cell is
# added, moved or removed, which base_layers holds for the layers below M1.
# The changed nets are rerouted on every layer from M1 to M6, so no metal
# layer is listed.
[frozen]
start = "build/csc_slice/8_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

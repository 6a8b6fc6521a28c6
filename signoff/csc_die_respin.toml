# csc_die_respin sign-off of the bench, the respin's rules on the patched RTL
include = "signoff/csc_die.limits.toml"
design = "designs/csc_die_respin.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

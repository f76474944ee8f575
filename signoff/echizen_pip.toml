include = "signoff/echizen_pip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/echizen_pip.v"
def = "build/flow/final/echizen_pip.def"
gds = "build/flow/final/echizen_pip.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

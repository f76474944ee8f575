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

# drivers and loads of every port, clock ports first since the first match binds
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# configuration ready and the status stream, whose agent sits beside the configuration source
[[timing.port]]
name = "s_axis_cfg_tready"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "m_axis_stat_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# the tester drives and strobes every pin at 30% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

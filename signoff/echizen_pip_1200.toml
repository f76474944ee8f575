include = ["signoff/echizen_pip_1200.limits.toml", "signoff/echizen_pip.common.toml", "signoff/echizen_pip.faults.toml"]
design = "designs/echizen_pip_1200.json"
patience = 3

# the flow folder; -D flow=FOLDER judges another build
[vars]
flow = "build/flow_1200"

[files]
synth = "$flow/synth/echizen_pip.v"
def = "$flow/final/echizen_pip.def"
gds = "$flow/final/echizen_pip.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]


# Power at the workload, the register files' 25 mW allocation included, with their clocks
# and the idle registers' clocks gated
[[goal]]
figure = "power_mw"
max = 66

include = ["signoff/echizen_pip_compact.limits.toml", "signoff/echizen_pip.common.toml", "signoff/echizen_pip.faults.toml"]
design = "designs/echizen_pip_compact.json"
patience = 3

# the compact derivative's flow folder, and the 1.0 GHz level's final layout whose pin order
# it keeps; -D flow=FOLDER judges another build
[vars]
flow = "build/flow_compact"
start = "build/flow/final"

[files]
synth = "$flow/synth/echizen_pip.v"
def = "$flow/final/echizen_pip.def"
gds = "$flow/final/echizen_pip.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pin edges and order of the 1.0 GHz level
[frozen]
start = "$start/echizen_pip.def"
keep = ["pin_order"]
reason = "the derivative keeps the 1.0 GHz level's pin edges and order, so that the SoC's routes to the block keep their order"

# Power at the workload, the register files' 25 mW allocation included, with their clocks
# and the idle registers' clocks gated, as in the 1.0 GHz grade
[[goal]]
figure = "power_mw"
max = 60

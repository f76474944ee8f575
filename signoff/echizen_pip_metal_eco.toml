include = ["signoff/echizen_pip.limits.toml", "signoff/echizen_pip.common.toml", "signoff/echizen_pip_metal_eco.faults.toml"]
design = "designs/echizen_pip_metal_eco.json"
patience = 3

# the ECO folder beside the base layout; -D flow=FOLDER judges another build
[vars]
flow = "build/flow/metal_eco"
start = "build/metal_eco_start/1000"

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

# The fix goes into metal alone on spares of release 2.1's base layers. The layers that
# the fix leaves as they are stand under layers; the masks it needs are the rest.
[frozen]
start = "$start/echizen_pip.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 2.2 adds the discarded-packet flag to release 2.1's routed layout in the metal layers alone"

# Power at the workload, the register files' 25 mW allocation included, with their clocks
# and the idle registers' clocks gated
[[goal]]
figure = "power_mw"
max = 60

# metal-only fix
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

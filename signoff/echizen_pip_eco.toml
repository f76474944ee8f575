include = ["signoff/echizen_pip.limits.toml", "signoff/echizen_pip.common.toml"]
design = "designs/echizen_pip_eco.json"
patience = 3

# the frozen flow folder; -D flow=FOLDER judges another build
[vars]
flow = "build/flow"

[files]
synth = "$flow/eco/synth/echizen_pip.v"
def = "$flow/eco/final/echizen_pip.def"
gds = "$flow/eco/final/echizen_pip.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO keeps every start cell in its place and the supply-only layers as they are
[frozen]
start = "$flow/final/echizen_pip.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.3 adds the read error counts to release 1.2's routed layout as an ECO"
except = [
  # The old drivers of m_axis_stat_tdata[47:40], which the new multiplexer replaces
  "_5561_", "_5565_", "_5568_", "_5571_", "_5574_", "_5577_", "_5580_", "_5583_", "_5586_",
  # The new error flags, counts and packet fields, which are new sinks of the clk_fab tree
  "u_axi.error_beat*", "u_status.error_count*", "u_status.packet_errors*",
]

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 1000

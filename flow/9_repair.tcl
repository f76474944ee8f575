# Timing repair

source $::env(ROOT)/flow/back_end.tcl
open_scenes 8_cts 1
estimate_parasitics -placement
report_scenes "before repair"

# Repair slew and load
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair setup at SS
repair_timing -setup -setup_margin $repair_setup_margin

# Repair hold at both corners and in both modes
# The margin covers the gap between placed estimates and sign-off's extracted wires
# at FF.
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes "after repair"
report_design_area

save_stage 9_repair

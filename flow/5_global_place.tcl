# Global placement

source $::env(ROOT)/flow/common.tcl
open_stage 4_scan_swap

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_placement -timing_driven -density $gpl_density

# Report the first placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_global_place

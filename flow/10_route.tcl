# Routing

source $::env(ROOT)/flow/back_end.tcl
open_scenes 9_repair 1

# Route signals on M2-M7 and clocks on M4-M7
# M1 carries only the cells' own pins and rails.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
file mkdir reports
global_route -congestion_report_file reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes "after global routing"

# Repair antennas on the global routes
set antenna_violations [check_antennas -report_file reports/antenna_global.rpt]
puts "route: $antenna_violations antenna violations on the global routes"
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

# Route in detail
detailed_route -output_drc reports/route_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]
puts "route: $route_violations violations left by the router"
check_antennas -report_file reports/antenna_route.rpt
report_kept_layers

save_stage 10_route

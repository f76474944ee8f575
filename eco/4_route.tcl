# Routing of the touched nets

source $::env(ROOT)/flow/back_end.tcl
open_scenes 3_rewire 1
set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Read the nets whose pins changed
set changed {}
set listing [open reports/touched_nets.txt]
while {[gets $listing name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: touched net $name is not in the layout"
  }
  dict set changed $name $net
}
close $listing
puts "metal eco: [dict size $changed] nets to route again"

# Route them again from the global routes on, with their old wires taken out
global_route -start_incremental
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal eco: wires of $destroyed nets taken out"
global_route -end_incremental

detailed_route -output_drc reports/metal_eco_route_drc.rpt -verbose 1
puts "metal eco: [detailed_route_num_drvs] violations left by the router"
check_antennas -report_file reports/metal_eco_antenna.rpt
extract_for_timing reports/metal_eco_route.spef
report_scenes "after the metal-only route"
save_stage 4_route

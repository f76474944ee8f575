# ECO routing of the changed nets

source $::env(ROOT)/flow/back_end.tcl
set eco_dir $flow_dir/eco
open_scenes eco/4_place 1
set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Collect the nets whose pins changed: those of new cells and those that the stages noted
set changed {}
set changes [open $eco_dir/changes.tsv]
while {[gets $changes line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind ne "added"} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
}
close $changes
set noted [open $eco_dir/touched_scan_clock.txt]
while {[gets $noted name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
close $noted
puts "eco: [dict size $changed] nets to route again"

# Route them again from the global routes on
global_route -start_incremental
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken out"
global_route -end_incremental

detailed_route -output_drc reports/eco_route_drc.rpt -verbose 1
set route_violations [detailed_route_num_drvs]
puts "eco: $route_violations violations left by the router"
check_antennas -report_file reports/eco_antenna_route.rpt
file mkdir reports
extract_for_timing reports/eco_5_route.spef
report_scenes "after the ECO route"
write_db $eco_dir/5_route.odb

# ECO timing repair on the routed layout

source $::env(ROOT)/flow/back_end.tcl
source $::env(ROOT)/tools/eco.tcl
set eco_dir $flow_dir/eco
open_scenes eco/5_route 1
set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

file mkdir reports
extract_for_timing reports/eco_6_repair.spef
report_scenes "before the ECO repair"

set added {}
set changes [open $eco_dir/changes.tsv]
while {[gets $changes line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind eq "added"} {
    dict set added $name 1
  }
}
close $changes

# Hold every start cell in place and in size, so that repair only adds buffers and sizes
# the new cells. Cells that were held already stay so.
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  dict set start_cells $inst [list [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getLocation] \
    [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  $inst setDoNotTouch 1
}
puts "eco: [dict size $start_cells] start cells held"

# Repair hold at both corners and setup at SS
# Only ends under 3 ps of hold slack are padded, which on a trial were the new ones alone,
# and they are aimed 22 ps past that, because their slack fell by up to 3 ps between this
# repair and the final extraction. A margin of 15 ps over the whole design padded about a
# thousand start ends that sign-off passes already, and one of 10 ps about two hundred,
# since this stage reads them a few ps lower than the frozen stage did.
set hold_margin 3
set hold_target 22
repair_on_routes_missed_hold 0 $hold_margin $hold_target [list -ext_model_file $rc_rules {*}$extract_options] \
  [list -output_drc reports/eco_repair_drc.rpt] \
  [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin]
set route_violations [detailed_route_num_drvs]
puts "eco: $route_violations violations left by the router"

# Free the start cells and check that repair left each where and as it was
set changed 0
dict for {inst state} $start_cells {
  lassign $state status touch place master
  if {[$inst getLocation] ne $place || [[$inst getMaster] getName] ne $master} {
    puts "eco: start cell [$inst getName] changed from $master at $place"
    incr changed
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch $touch
}
if {$changed} {
  error "eco: repair changed $changed start cells"
}

# Save the layout under the name that the final stage opens
save_stage eco/11_eco

extract_for_timing reports/eco_11_eco.spef
report_scenes "after the ECO repair"

# Global route of a placed stage, to judge a floorplan before detailed routing
# Routes the stage's nets globally with the routing stage's layers and adjustment, and
# writes the congestion report, the routing guides, the layers' track pitches and the
# macros' outlines for scripts/congestion_map.py, and the timing on the global routes.
# ARGS: stage, output folder

source $::env(ROOT)/flow/back_end.tcl
lassign $::env(ARGS) stage out
file mkdir $out
open_scenes $stage 1
set block [ord::get_db_block]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -verbose -congestion_report_file $out/congestion.rpt -guide_file $out/guides.txt

# Track pitch and direction of each routing layer, and the die and the macros
set layers [open $out/layers.tsv w]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  set tracks [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  puts $layers [format "%s\t%s\t%d" $layer $direction [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
close $layers
set boxes [open $out/outline.tsv w]
set die [$block getDieArea]
puts $boxes [format "die\t%d\t%d\t%d\t%d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes [format "macro\t%d\t%d\t%d\t%d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $boxes

# Timing on the global routes
estimate_parasitics -global_routing
report_scenes "after global routing"
puts "global route check: $out"

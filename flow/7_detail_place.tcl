# Detailed placement and timing repair

source $::env(ROOT)/flow/common.tcl
open_stage 6_scan_stitch
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Insert the spare cells, locked, before the rest is legalized around them
source $root/flow/spare_cells.tcl

# Legalize
detailed_placement -max_displacement $dpl_max_displacement
check_placement -verbose

# Repair at the slow corner
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement -max_displacement $dpl_max_displacement
improve_placement
check_placement -verbose

# Report placed timing per path group
global_connect
estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir
set summary [open $report_dir/placed_timing.txt w]
puts $summary "Placed timing at SS (0.63 V, 100 C), ideal clocks, placement parasitics"
puts $summary [format "%-12s %10s %12s %8s" group "WNS (ps)" "TNS (ps)" failing]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] [list "path delay"]] {
  set worst [lindex [find_timing_paths -path_delay max -path_group $group -group_path_count 1] 0]
  set failing [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set slack [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
  puts $summary [format "%-12s %10s %12.1f %8d" $group $slack $total [llength $failing]]
}
close $summary
set summary [open $report_dir/placed_timing.txt]
puts [read $summary]
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/placed_paths.txt
report_checks -path_delay max -group_path_count 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_limits.txt

save_stage 7_detail_place
write_def $flow_dir/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow_dir/placed.v

# Stop on constraints that match nothing
foreach query $unmatched_queries {
  puts "flow check: the constraints query '$query' finds nothing"
}

# Stop on endpoints that neither a clock nor a delay limit constrains
set loose {}
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
foreach line [split $setup_report "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend loose $name
  }
}
set bounded {}
if {[llength $loose]} {
  foreach path [find_timing_paths -path_delay max -to [get_pins $loose] -group_path_count [llength $loose] -endpoint_path_count 1] {
    dict set bounded [get_full_name [get_property $path endpoint]] 1
  }
}
set unconstrained [lmap name $loose {expr {[dict exists $bounded $name] ? [continue] : $name}}]
foreach name [lrange $unconstrained 0 19] {
  puts "flow check: $name is unconstrained"
}

# Stop on macros that are off the core, off the grid or overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set illegal {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] lies outside the core or is unplaced"
  }
  if {[$grid hasManufacturingGrid] && ([$box xMin] % [$grid getManufacturingGrid] || [$box yMin] % [$grid getManufacturingGrid])} {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
  if {[[$inst getMaster] getSymmetryX] == 0 && [$inst getOrient] in {MX R180}} {
    lappend illegal "[$inst getName] is mirrored against its symmetry"
  }
  if {[[$inst getMaster] getSymmetryY] == 0 && [$inst getOrient] in {MY R180}} {
    lappend illegal "[$inst getName] is mirrored against its symmetry"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
foreach fault $illegal {
  puts "flow check: $fault"
}

# Stop on supply pins off the grid
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr unsupplied
      }
    }
  }
}
if {$unsupplied} {
  puts "flow check: $unsupplied supply pins are on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "flow check: $net grid: $message"
    incr unsupplied
  }
}

set faults [expr {[llength $unmatched_queries] + [llength $unconstrained] + [llength $illegal] + $unsupplied}]
if {$faults} {
  error "flow check: $faults faults in constraints, macros or supplies"
}
puts "flow check: constraints match, every endpoint is constrained, macros are legal, supplies are connected"

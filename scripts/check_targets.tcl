# Cell and floorplan targets

source $::env(ROOT)/flow/common.tcl
set stage [lindex $::env(ARGS) 0]
set rows_file [lindex $::env(ARGS) 1]
puts "== opening $stage"
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

set rows {}
set misses 0
proc judge {key met text} {
  global rows misses
  lappend rows [list $key [expr {$met ? "pass" : "fail"}] $text]
  if {!$met} {
    incr misses
  }
  puts [format "%-4s %-36s %s" [expr {$met ? "ok" : "MISS"}] $key $text]
}

# Count cells and area by kind
# Fill, taps and macros are not standard cells. Hold buffers carry the name that
# hold repair gives them.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set slvt_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_count == 0} {
  error "check targets: no standard cells in $stage"
}
puts [format "%d standard cells, %.1f um2, and %.1f um2 of macros" $cell_count $cell_area $macro_area]

# The level's starting utilization, in the floorplan settings (fp_utilization) and the
# specification: 54% for the released outline, 62% for the compact derivative
set target [expr {100.0 * $fp_utilization}]

switch -- $stage {
  2_floorplan {
    # Hold the outline to its starting utilization
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    judge check_targets/start_utilization [expr {abs($utilization - $target) <= 1.0}] \
      [format "%.2f%% of %.1f um2, target %.0f%% within one point" $utilization $core_area $target]
  }
  default {
    # Hold the hold buffers and the SLVT share to their limits
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    judge check_targets/hold_buffer_area [expr {$hold_share < 10.0}] \
      [format "%d hold buffers, %.1f um2, %.2f%% of the standard-cell area, limit under 10%%" \
        $hold_count $hold_area $hold_share]
    set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
    judge check_targets/slvt_share [expr {$slvt_share <= 35.0}] \
      [format "%d SLVT cells, %.2f%% of the standard cells, limit 35%%" $slvt_count $slvt_share]

    # Hold the starting utilization with the spare cells counted
    set record [open $flow_dir/reports/floorplan.txt]
    foreach line [split [string trim [read $record]] "\n"] {
      dict set planned {*}$line
    }
    close $record
    set core_area [expr {[dict get $planned core_width] * [dict get $planned core_height]}]
    set utilization [expr {100.0 * ([dict get $planned cell_area] + [dict get $planned macro_area] + $spare_area) / $core_area}]
    judge check_targets/start_utilization_spares [expr {$spare_count > 0 && abs($utilization - $target) <= 1.0}] \
      [format "%.2f%% of %.1f um2 with %d spare cells of %.2f um2, target %.0f%% within one point" \
        $utilization $core_area $spare_count $spare_area $target]
  }
}

# Write the results
set out [open $rows_file.tmp w]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
file rename -force $rows_file.tmp $rows_file
puts "check targets: [llength $rows] checks, $misses missed"
exit [expr {$misses > 0}]

# Clock insertion, skew and schedule

source $::env(ROOT)/flow/back_end.tcl
set stage [lindex $::env(ARGS) 0]
set rows_file [lindex $::env(ARGS) 1]
open_scenes $stage 1

# Read the schedule, or a trial schedule in its place
# SKEW_SCHEDULE names a file of the same format, so that the offset check can be run on
# groups that are not committed.
if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} {
  set schedule_file [file join $root $::env(SKEW_SCHEDULE)]
  source $schedule_file
  set schedule {}
  foreach group $clk_core_skew_groups {
    dict set schedule [dict get $group name] [dict create offset [dict get $group offset_ps] \
      pins [dict get $group pins] reason [dict get $group reason]]
  }
  puts "skew schedule: [dict size $schedule] groups from $schedule_file"
} else {
  set schedule [read_skew_schedule]
}

# Time each scene with the extraction of its own corner
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  read_spef -corner $scene $flow_dir/final/${top}_[lindex [split $scene _] end].spef
}

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 150.0
set offset_tolerance 20.0
set rows {}
set misses 0
proc judge {key met text} {
  global rows misses
  lappend rows [list $key [expr {$met ? "pass" : "fail"}] $text]
  if {!$met} {
    incr misses
  }
  puts [format "%-4s %-44s %s" [expr {$met ? "ok" : "MISS"}] $key $text]
}

# Collect the scheduled pins
set members {}
dict for {name group} $schedule {
  set pins [skew_group_pins $group]
  if {![llength $pins]} {
    error "clock report: skew group $name matches no pin"
  }
  lappend members {*}[lmap pin $pins {get_full_name $pin}]
}

# Collect the sinks: register and macro clock pins, without clock gates
# A spare flop whose clock pin is still on its tie is no sink.
set sinks [macro_clock_pins]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} continue
  if {[string match spare_* [get_full_name $cell]]
      && [string match spare_* [get_full_name [get_nets -of_objects $pin]]]} continue
  lappend sinks $pin
}
set sinks [lsort -unique $sinks]
puts "[llength $sinks] clock sinks"

# Measure insertion and skew of each clock in each scene
set clocks {func {clk_core clk_fab clk_pix} shift {scan_clk}}
foreach scene {func_ss func_ff shift_ss shift_ff} {
  set_scene $scene
  set mode [lindex [split $scene _] 0]
  set unknown 0
  set arrivals {}
  foreach pin $sinks {
    set found [clock_arrivals $pin $scene]
    if {![dict size $found]} {
      incr unknown
    }
    dict for {clock arrival} $found {
      dict lappend arrivals $clock [get_full_name $pin] $arrival
    }
  }
  judge clock_report/sinks/$scene [expr {$unknown == 0}] \
    "[llength $sinks] sinks, $unknown of them without a clock arrival"
  foreach clock [dict get $clocks $mode] {
    set latest {-1e9 ""}
    set earliest {1e9 ""}
    set free_latest {-1e9 ""}
    set count 0
    foreach {name arrival} [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : {}}] {
      incr count
      if {$arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
      if {$name in $members} continue
      if {$arrival > [lindex $free_latest 0]} {
        set free_latest [list $arrival $name]
      }
      if {$arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
      }
    }
    judge clock_report/insertion/$clock/$scene [expr {$count > 0 && [lindex $latest 0] <= $insertion_limit}] \
      [format "%.1f ps at the latest of %d sinks, %s, limit %.0f" [lindex $latest 0] $count \
        [lindex $latest 1] $insertion_limit]
    set skew [expr {[lindex $free_latest 0] - [lindex $earliest 0]}]
    judge clock_report/skew/$clock/$scene [expr {[lindex $earliest 1] ne "" && $skew <= $skew_limit}] \
      [format "%.1f ps from %s to %s outside the scheduled groups, limit %.0f" \
        $skew [lindex $earliest 1] [lindex $free_latest 1] $skew_limit]
  }
}

# Hold each scheduled offset to its target at SS and to the scaled target at FF
set_scene func_ss
lassign [skew_group_offsets $schedule func_ss] ss_offsets ss_mean
lassign [skew_group_offsets $schedule func_ff] ff_offsets ff_mean
set ratio [expr {$ff_mean / $ss_mean}]
puts [format "clk_core mean arrival %.1f ps at SS and %.1f ps at FF, ratio %.3f" $ss_mean $ff_mean $ratio]
dict for {name group} $schedule {
  set target [dict get $group offset]
  judge clock_report/offset_limit/$name [expr {abs($target) <= $offset_limit}] \
    [format "%+.0f ps scheduled, limit %.0f" $target $offset_limit]
  foreach {corner offsets goal} [list ss $ss_offsets $target ff $ff_offsets [expr {$target * $ratio}]] {
    set worst {0.0 ""}
    foreach {pin offset} [dict get $offsets $name] {
      if {abs($offset - $goal) >= abs([lindex $worst 0])} {
        set worst [list [expr {$offset - $goal}] $pin]
      }
    }
    judge clock_report/offset/$name/$corner [expr {abs([lindex $worst 0]) <= $offset_tolerance}] \
      [format "%+.1f ps off the target of %+.1f at %s, tolerance %.0f" \
        [lindex $worst 0] $goal [lindex $worst 1] $offset_tolerance]
  }
}

# Write the results
set out [open $rows_file.tmp w]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
file rename -force $rows_file.tmp $rows_file
puts "clock report: [llength $rows] checks, $misses missed"
exit [expr {$misses > 0}]

# Routed timing repair

source $::env(ROOT)/flow/back_end.tcl
open_scenes 10_route 1
set schedule [read_skew_schedule]

file mkdir reports
extract_for_timing reports/11_eco.spef
report_scenes "as routed"

# Trim the skew schedule on extracted wires
# Each chain buffer may take another threshold flavour, which keeps its footprint and
# its wires, until every scheduled pin lies within the trim tolerance of its offset at
# SS and of the offset scaled by the tree's mean at FF.
set trim_tolerance 8.0
set flavours {R L SL}
proc chain_buffers {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    if {![string match {skew_*} [get_full_name $cell]]} break
    lappend chain $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $chain
}

proc schedule_error {pin target} {
  global ss_mean ff_mean
  set ss [expr {[clock_arrival $pin func_ss] - $ss_mean - $target}]
  set ff [expr {[clock_arrival $pin func_ff] - $ff_mean - $target * $ff_mean / $ss_mean}]
  list [expr {max(abs($ss), abs($ff))}] $ss $ff
}

lassign [skew_group_offsets $schedule func_ss] offsets ss_mean
lassign [skew_group_offsets $schedule func_ff] ff_offsets ff_mean
dict for {name pin_offsets} $offsets {
  set target [dict get $schedule $name offset]
  foreach {pin_name offset} $pin_offsets {
    set pin [get_pins $pin_name]
    set error [schedule_error $pin $target]
    foreach cell [chain_buffers $pin] {
      if {[lindex $error 0] <= $trim_tolerance} break
      set master [get_property $cell ref_name]
      regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour
      set best [list [lindex $error 0] $master]
      unset_dont_touch $cell
      foreach other $flavours {
        if {$other eq $flavour} continue
        replace_cell $cell $stem$other
        set trial [lindex [schedule_error $pin $target] 0]
        if {$trial < [lindex $best 0]} {
          set best [list $trial $stem$other]
        }
      }
      replace_cell $cell [lindex $best 1]
      set_dont_touch $cell
      set error [schedule_error $pin $target]
    }
    puts [format "eco: %s %s off by %+.1f ps at SS and %+.1f ps at FF" $name $pin_name \
      [lindex $error 1] [lindex $error 2]]
  }
}

# Repair setup at SS and hold at both corners on extracted wires
# Sign-off, with its own extraction and a typical corner, read FF hold up to 15 ps
# worse than this stage on a trial layout, so hold keeps that much in hand.
set hold_margin 15
# Slew and load are repaired with the margin of the earlier stages, because sign-off's own
# extraction read slews up to 18% above this stage's on a trial layout.
repair_on_routes 0 $hold_margin [list -ext_model_file $rc_rules {*}$extract_options] \
  [list -output_drc reports/eco_drc.rpt] \
  [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin]
set route_violations [detailed_route_num_drvs]
puts "eco: $route_violations violations left by the router"

# Save the layout before extraction, which drops the router's patches
save_stage 11_eco

extract_for_timing reports/11_eco.spef
report_scenes "after routed repair"

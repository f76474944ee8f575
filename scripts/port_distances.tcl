# Pin positions and the distances that the port budgets see
# For each port group with a budget in the functional mode, the pins' span along their
# edge, and for each pin the register or macro pin at the other end of its worst path at
# SS, with the Manhattan distance to it and the path's slack. One line a group: the span,
# the mean and largest distance, and the worst slack. Times the final layout with the
# SS parasitics.
# ARGS: output file

source $::env(ROOT)/flow/back_end.tcl
set output [lindex $::env(ARGS) 0]
open_scenes 12_final 1 func ss
read_spef -corner func_ss $flow_dir/final/${top}_ss.spef
set block [ord::get_db_block]

set groups {
  m_axi_in    {m_axi_*} input
  m_axi_out   {m_axi_*} output
  cfg_in      {s_axis_cfg_*} input
  cfg_out     {s_axis_cfg_*} output
  stat_in     {m_axis_stat_*} input
  stat_out    {m_axis_stat_*} output
  pix_out     {pix_*} output
}

proc pin_xy {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

set out [open $output w]
puts $out "group\tpins\tedge_from_um\tedge_to_um\tmean_um\tlargest_um\tfarthest_pin\tworst_slack_ps"
foreach {group patterns direction} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq $direction && ![string match clk_* [get_full_name $port]]} {
        lappend ports $port
      }
    }
  }
  if {![llength $ports]} {
    error "port distances: no $direction ports in $patterns"
  }
  set along {}
  set distances {}
  set worst inf
  set farthest ""
  set largest -1
  foreach port $ports {
    set name [get_full_name $port]
    lassign [pin_xy $name] px py
    set die_y1 [microns [[$block getDieArea] yMax]]
    lappend along [expr {$py < 0.5 || $py > $die_y1 - 0.5 ? $px : $py}]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set far [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set far_name [get_full_name $far]
    if {[$block findBTerm $far_name] ne "NULL" && [$block findBTerm $far_name] ne ""} {
      lassign [pin_xy $far_name] fx fy
    } else {
      set box [[[sta::sta_to_db_pin $far] getInst] getBBox]
      set fx [microns [$box xCenter]]
      set fy [microns [$box yCenter]]
    }
    set distance [expr {abs($fx - $px) + abs($fy - $py)}]
    lappend distances $distance
    if {$distance > $largest} {
      set largest $distance
      set farthest $name
    }
    set worst [expr {min($worst, $slack)}]
  }
  set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0.0}]
  set line [format "%s\t%d\t%.2f\t%.2f\t%.1f\t%.1f\t%s\t%.1f" $group [llength $ports] \
    [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along] $mean $largest $farthest $worst]
  puts $out $line
  puts "port distances: $line"
}
close $out

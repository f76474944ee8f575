# Port paths and their registers

source $::env(ROOT)/flow/back_end.tcl

# Take the output folder, the corner (ss or ff), then pairs of path ends (port, pin or
# cell) to time as well
lassign $::env(ARGS) output_dir corner
set extra_pairs [lrange $::env(ARGS) 2 end]
if {$corner ni {ss ff} || [llength $extra_pairs] % 2} {
  error "port paths: give the folder, ss or ff, and pairs of path ends"
}
file mkdir $output_dir
open_scenes 12_final 1 func $corner
read_spef -corner func_$corner $flow_dir/final/${top}_$corner.spef
set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "port paths: %s at %s, die %.3f x %.3f um" $flow_dir [string toupper $corner] \
  [microns [$die xMax]] [microns [$die yMax]]]

# locations
proc port_xy {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc inst_xy {name} {
  global block
  set box [[$block findInst $name] getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

# Place of a pin as the timer names it: the port's pin, or the centre of its cell
proc pin_xy {name} {
  global block
  if {[$block findBTerm $name] ne "NULL"} {
    return [port_xy $name]
  }
  inst_xy [join [lrange [split $name /] 0 end-1] /]
}

proc unit_of {name} {
  expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top level)"}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc xy_text {xy} {
  format "%.2f %.2f" {*}$xy
}

proc master_of {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return port
  }
  [$inst getMaster] getName
}

# The net on a pin, and the routed length of a net in um
proc pin_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
  [$inst findITerm [lindex [split $name /] end]] getNet
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return 0.0
  }
  microns [$wire getLength]
}

# Escape the brackets of a bus index, which the timer's queries read as a pattern
proc exact {name} {
  string map {[ \\[ ] \\]} $name
}

proc resolve {name} {
  foreach query {get_ports get_pins get_cells} {
    set found [$query -quiet [exact $name]]
    if {[llength $found]} {
      return $found
    }
  }
  error "port paths: nothing is named $name"
}

# Lines of a full report with the clock paths expanded, split into the arrival side and
# the required side; each timed pin as {pin cell increment time}, and the named values
proc read_report {text} {
  set side arrival
  set lines {arrival {} required {}}
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(?:[v^]\s+)?(input external delay|output external delay|clock uncertainty|library setup time|clock reconvergence pessimism|clock source latency)} \
        $line -> increment time label]} {
      dict set values "$side $label" $increment
      dict lappend lines $side [list $label "" $increment $time]
    } elseif {[regexp {^\s*(?:[-0-9.]+\s+)?([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
      dict set values "$side edge" $time
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> increment time pin cell]} {
      dict lappend lines $side [list $pin $cell $increment $time]
    } elseif {[regexp {^\s*([-0-9.]+)\s+data (arrival|required) time} $line -> time which]} {
      dict set values "data $which" $time
      if {$which eq "arrival"} {
        set side required
      }
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> time]} {
      dict set values slack $time
    }
  }
  list $lines $values
}

# Clock pins of one side, up to the first pin that the data path holds
proc clock_part {lines data_pins} {
  set part {}
  foreach line $lines {
    lassign $line pin cell
    if {$pin in $data_pins} break
    if {$cell eq ""} {
      if {$pin in {"input external delay" "output external delay"}} break
      continue
    }
    lappend part $line
  }
  return $part
}

# Length of a clock path from driver to load, cell centre to cell centre, and its latency
proc clock_path_rows {label part edge_time out} {
  set length 0.0
  set previous ""
  set latency 0.0
  foreach line $part {
    lassign $line pin cell increment time
    set xy [pin_xy $pin]
    set step ""
    if {$previous ne "" && ![string match */Y $pin] && ![string match */GCLK $pin]} {
      set step [distance $previous $xy]
      set length [expr {$length + $step}]
    }
    set previous $xy
    set latency [expr {$time - $edge_time}]
    puts $out [format "%s\tclock\t%s\t%s\t%s\t%s\t%s\t%s" $label $pin $cell [xy_text $xy] $increment \
      [format %.1f $latency] [expr {$step eq "" ? "" : [format %.2f $step]}]]
  }
  list $latency $length
}

set stages_file [open $output_dir/path_stages.tsv w]
puts $stages_file "path\tpart\tpin\tcell\tx_um\ty_um\tincrement_ps\tarrival_or_latency_ps\tpin_to_pin_um\tnet\tnet_routed_um"
set summary_file [open $output_dir/path_summary.tsv w]
puts $summary_file [join {path startpoint endpoint slack_ps port_xy register register_xy port_to_register_um
  port_delay_ps reference_pin reference_latency_ps reference_clock_um capture_pin capture_latency_ps
  capture_clock_um uncertainty_ps setup_ps required_ps arrival_ps data_path_ps cell_delay_ps wire_delay_ps
  data_wire_um data_pin_to_pin_um hold_buffer_ps cells_r_l_sl hold_slack_ps hold_endpoint} \t]
set report_file [open $output_dir/paths.rpt w]
set registers {}

# Report one path: the full report, each stage with its place and net, and one summary line
proc report_path {label path} {
  global stages_file summary_file report_file block registers
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [get_full_name $start]
  set to [get_full_name $end]
  set slack [get_property $path slack]
  puts "port paths: $label $from to $to, slack [format %.1f $slack] ps"

  with_output_to_variable text {report_checks -from $start -to $end -path_delay max \
    -format full_clock_expanded -fields {input_pins} -digits 1}
  with_output_to_variable detail {report_checks -from $start -to $end -path_delay max \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1}
  puts $report_file "== $label\n$detail"
  lassign [read_report $text] lines values

  # data path
  set points [lmap point [get_property $path points] {list [get_full_name [get_property $point pin]] \
    [get_property $point arrival] [get_property [get_property $point pin] direction]}]
  set data_pins [lmap point $points {lindex $point 0}]
  set previous_time ""
  set previous_xy ""
  set cell_delay 0.0
  set wire_delay 0.0
  set hold_delay 0.0
  set data_wire 0.0
  set pin_to_pin 0.0
  set vt {R 0 L 0 SL 0}
  foreach point $points {
    lassign $point pin time direction
    set xy [pin_xy $pin]
    set cell [master_of [join [lrange [split $pin /] 0 end-1] /]]
    if {[$block findBTerm $pin] ne "NULL"} {
      set cell port
    }
    set net [pin_net $pin]
    set net_name [$net getName]
    set routed [net_length $net]
    set increment ""
    set step ""
    set driver [expr {$cell eq "port" ? $pin eq $from : $direction eq "output"}]
    if {$previous_time ne ""} {
      set increment [expr {$time - $previous_time}]
      if {$driver} {
        set cell_delay [expr {$cell_delay + $increment}]
        if {[string match hold* $pin]} {
          set hold_delay [expr {$hold_delay + $increment}]
        }
        if {[regexp {_(R|L|SL)$} $cell -> flavour]} {
          dict incr vt $flavour
        }
      } else {
        set wire_delay [expr {$wire_delay + $increment}]
        set step [distance $previous_xy $xy]
        set pin_to_pin [expr {$pin_to_pin + $step}]
      }
    }
    if {$driver} {
      set data_wire [expr {$data_wire + $routed}]
    }
    puts $stages_file [format "%s\tdata\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%.2f" $label $pin $cell [xy_text $xy] \
      [expr {$increment eq "" ? "" : [format %.1f $increment]}] $time \
      [expr {$step eq "" ? "" : [format %.2f $step]}] $net_name $routed]
    set previous_time $time
    set previous_xy $xy
  }

  # launch and capture clocks
  set launch [clock_part [dict get $lines arrival] $data_pins]
  set capture [clock_part [dict get $lines required] [list $to]]
  lassign [clock_path_rows $label/launch $launch [dict get $values "arrival edge"] $stages_file] \
    launch_latency launch_length
  lassign [clock_path_rows $label/capture $capture [dict get $values "required edge"] $stages_file] \
    capture_latency capture_length
  set launch_pin [lindex $launch end 0]
  set capture_pin [lindex $capture end 0]

  # port and register ends
  set port ""
  set register ""
  if {[$block findBTerm $from] ne "NULL"} {
    set port $from
    set register [join [lrange [split $to /] 0 end-1] /]
    set port_delay [dict get $values "arrival input external delay"]
  } elseif {[$block findBTerm $to] ne "NULL"} {
    set port $to
    set register [join [lrange [split $from /] 0 end-1] /]
    set port_delay [dict get $values "required output external delay"]
  } else {
    set port_delay ""
  }
  set port_xy [expr {$port eq "" ? "" : [xy_text [port_xy $port]]}]
  set register_xy [expr {$register eq "" ? "" : [xy_text [inst_xy $register]]}]
  set span [expr {$port eq "" || $register eq "" ? "" : [format %.2f [distance $port_xy $register_xy]]}]
  if {$register ne "" && $register ni $registers} {
    lappend registers $register
  }
  set setup [expr {[dict exists $values "required library setup time"] ?
    [dict get $values "required library setup time"] : ""}]
  set first [lindex $points 0 1]
  set last [lindex $points end 1]

  # Give the worst hold check from an input port, since hold buffers in front of the port
  # delay every path from it
  set hold_slack ""
  set hold_end ""
  if {[$block findBTerm $from] ne "NULL"} {
    set holds [find_timing_paths -from $start -path_delay min -group_path_count 1]
    if {[llength $holds]} {
      set hold_slack [format %.1f [get_property [lindex $holds 0] slack]]
      set hold_end [get_full_name [get_property [lindex $holds 0] endpoint]]
      with_output_to_variable hold_text {report_checks -from $start -path_delay min \
        -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1}
      puts $report_file "== $label, hold from $from\n$hold_text"
    }
  }
  puts $summary_file [join [list $label $from $to [format %.1f $slack] $port_xy $register $register_xy $span \
    $port_delay $launch_pin [format %.1f $launch_latency] [format %.2f $launch_length] \
    $capture_pin [format %.1f $capture_latency] [format %.2f $capture_length] \
    [dict get $values "required clock uncertainty"] $setup [dict get $values "data required"] \
    [dict get $values "data arrival"] [format %.1f [expr {$last - $first}]] [format %.1f $cell_delay] \
    [format %.1f $wire_delay] [format %.2f $data_wire] [format %.2f $pin_to_pin] [format %.1f $hold_delay] \
    "[dict get $vt R]/[dict get $vt L]/[dict get $vt SL]" $hold_slack $hold_end] \t]
}

# Each port of a group with the far end of its worst path, as the port budgets see it
proc port_rows {group pattern direction file} {
  global block
  set rows {}
  foreach port [get_ports $pattern -filter "direction == $direction"] {
    set name [get_full_name $port]
    if {[string match clk_* $name]} continue
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set far [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    set span [distance [port_xy $name] [pin_xy $far]]
    lappend rows [list $name $far $span [get_property $path slack] $path]
    puts $file [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.1f" $group $name [xy_text [port_xy $name]] $far \
      [xy_text [pin_xy $far]] $span [get_property $path slack]]
  }
  return $rows
}

set ports_file [open $output_dir/port_ends.tsv w]
puts $ports_file "group\tport\tport_xy\tfar_end\tfar_xy\tdistance_um\tslack_ps"
set axi_rows [port_rows m_axi_in m_axi_* input $ports_file]
set pix_rows [port_rows pix_out pix_* output $ports_file]
close $ports_file
foreach {group rows} [list m_axi_in $axi_rows pix_out $pix_rows] {
  set spans [lmap row $rows {lindex $row 2}]
  puts [format "port paths: %s %d ports, mean %.1f um, largest %.1f um, worst slack %.1f ps" $group \
    [llength $rows] [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}] [tcl::mathfunc::max {*}$spans] \
    [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]]
}

# Worst m_axi_ input, the pix_ output farthest from its register, and the pairs asked for
report_path m_axi_worst [lindex [lsort -real -index 3 $axi_rows] 0 4]
report_path pix_farthest [lindex [lsort -real -decreasing -index 2 $pix_rows] 0 4]
set count 0
foreach {from to} $extra_pairs {
  incr count
  set paths [find_timing_paths -from [resolve $from] -to [resolve $to] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "port paths: no path from $from to $to"
  }
  report_path extra_$count [lindex $paths 0]
}
close $stages_file
close $summary_file

# Units by the first part of the instance name: standard cells, area and centre
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  set unit [unit_of $name]
  set box [$inst getBBox]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict update units $unit entry {
    if {![info exists entry]} {
      set entry {0 0.0 0.0 0.0}
    }
    lassign $entry count sum sum_x sum_y
    set entry [list [incr count] [expr {$sum + $area}] [expr {$sum_x + $area * [microns [$box xCenter]]}] \
      [expr {$sum_y + $area * [microns [$box yCenter]]}]]
  }
}
set unit_file [open $output_dir/unit_centres.tsv w]
puts $unit_file "unit\tcells\tarea_um2\tcentre_x_um\tcentre_y_um"
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] count sum sum_x sum_y
  puts $unit_file [format "%s\t%d\t%.1f\t%.2f\t%.2f" $unit $count $sum [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
}
close $unit_file

# Registers at the paths' ends: what each pin connects to, and the registers and ports of
# the cones in front of and behind it
proc cone_rows {register kind members out} {
  set xy [inst_xy $register]
  set places {}
  foreach member $members {
    set name [get_full_name $member]
    set at [pin_xy $name]
    lappend places $at
    puts $out [format "%s\t%s\t%s\t%s\t%s\t%.2f" $register $kind $name [master_of [join [lrange [split $name /] 0 end-1] /]] \
      [xy_text $at] [distance $xy $at]]
  }
  return $places
}

proc centre_of {places} {
  if {![llength $places]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}[lmap xy $places {lindex $xy 0}]] / [llength $places]}] \
    [expr {[tcl::mathop::+ {*}[lmap xy $places {lindex $xy 1}]] / [llength $places]}]
}

set neighbours [open $output_dir/register_neighbours.tsv w]
puts $neighbours "register\tkind\tname\tcell\tx_um\ty_um\tdistance_um"
set centres [open $output_dir/register_centres.tsv w]
puts $centres "register\tcell\tregister_xy\tkind\tcount\tcentre_xy\tcentre_distance_um"
set linked_units {}
foreach register $registers {
  set inst [$block findInst $register]
  set xy [inst_xy $register]
  set groups {}

  # List the driver of each input pin and the loads of each output pin
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin_name [[$iterm getMTerm] getName]
    set want [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set drives [$other isOutputSignal]
      if {($want eq "driver") != $drives} continue
      set name [[$other getInst] getName]/[[$other getMTerm] getName]
      set at [inst_xy [[$other getInst] getName]]
      dict lappend groups "$pin_name $want" $at
      puts $neighbours [format "%s\t%s %s\t%s\t%s\t%s\t%.2f" $register $pin_name $want $name \
        [[[$other getInst] getMaster] getName] [xy_text $at] [distance $xy $at]]
    }
    foreach bterm [$net getBTerms] {
      set at [port_xy [$bterm getName]]
      dict lappend groups "$pin_name port" $at
      puts $neighbours [format "%s\t%s port\t%s\tport\t%s\t%.2f" $register $pin_name [$bterm getName] \
        [xy_text $at] [distance $xy $at]]
    }
    puts $neighbours [format "%s\t%s net\t%s\t\t\t\t%.2f" $register $pin_name [$net getName] [net_length $net]]
  }

  # cones
  set cell [get_cells [exact $register]]
  set data_pins [get_pins -of_objects $cell -filter "direction == input"]
  set data_pins [lsearch -all -inline -not -regexp [lmap pin $data_pins {get_full_name $pin}] {/(CLK|SE|SI)$}]
  set data_pins [lmap pin $data_pins {get_pins [exact $pin]}]
  set out_pins [get_pins -of_objects $cell -filter "direction == output"]
  set fanin [get_fanin -to $data_pins -flat -startpoints_only]
  set fanout [get_fanout -from $out_pins -flat -endpoints_only]
  dict set groups "fan-in ends" [cone_rows $register fanin_end $fanin $neighbours]
  dict set groups "fan-out ends" [cone_rows $register fanout_end $fanout $neighbours]
  foreach {kind cone_cells} [list "fan-out cells" [get_fanout -from $out_pins -flat -only_cells] \
      "fan-in cells" [get_fanin -to $data_pins -flat -only_cells]] {
    set names [lmap cone_cell $cone_cells {get_full_name $cone_cell}]
    set names [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $names ""] $register]
    dict set groups $kind [lmap name $names {inst_xy $name}]
  }

  if {[llength [lsearch -all -inline -regexp [lmap pin $fanout {get_full_name $pin}] {^[^/]+$}]]} {
    foreach pin $fanin {
      set unit [unit_of [get_full_name $pin]]
      if {$unit ne [unit_of $register] && $unit ne "(top level)" && $unit ni $linked_units} {
        lappend linked_units $unit
      }
    }
  }

  dict for {kind places} $groups {
    set centre [centre_of $places]
    if {![llength $centre]} continue
    puts $centres [format "%s\t%s\t%s\t%s\t%d\t%s\t%.2f" $register [master_of $register] [xy_text $xy] $kind \
      [llength $places] [xy_text $centre] [distance $xy $centre]]
  }
  puts "port paths: $register at [xy_text $xy], [llength $fanin] fan-in and [llength $fanout] fan-out ends"
}
close $neighbours
close $centres

# Units that feed the registers of output paths: the cells of other units that their cells
# drive and are driven by, seen through the buffers that repair added between units
proc see_through {iterm want depth} {
  set inst [$iterm getInst]
  if {$depth > 4 || [unit_of [$inst getName]] ne "(top level)" ||
      ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  set found {}
  foreach other [$inst getITerms] {
    if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
    if {$want eq "load" && [$other isOutputSignal]} {
      foreach next [[$other getNet] getITerms] {
        if {[$next isInputSignal]} {
          lappend found {*}[see_through $next load [expr {$depth + 1}]]
        }
      }
    } elseif {$want eq "driver" && [$other isInputSignal]} {
      foreach next [[$other getNet] getITerms] {
        if {[$next isOutputSignal]} {
          lappend found {*}[see_through $next driver [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set links_file [open $output_dir/unit_links.tsv w]
puts $links_file "unit\tlink\tother_unit\tcells\tcentre_x_um\tcentre_y_um"
foreach unit $linked_units {
  set links {}
  foreach inst [$block getInsts] {
    if {[unit_of [$inst getName]] ne $unit} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set want [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] != ($want eq "driver")} continue
        foreach far [see_through $other $want 0] {
          set far_unit [unit_of [$far getName]]
          if {$far_unit eq $unit} continue
          dict lappend links [list $want $far_unit] [inst_xy [$far getName]]
        }
      }
      foreach bterm [$net getBTerms] {
        dict lappend links [list $want port] [port_xy [$bterm getName]]
      }
    }
  }
  foreach key [lsort [dict keys $links]] {
    set places [dict get $links $key]
    lassign $key want far_unit
    puts $links_file [format "%s\t%s\t%s\t%d\t%.2f\t%.2f" $unit [expr {$want eq "load" ? "drives" : "driven by"}] \
      $far_unit [llength $places] {*}[centre_of $places]]
  }
  puts "port paths: [dict size $links] links of $unit to other units"
}
close $links_file

# Time the worst m_axi_ path again with its logic cells at SLVT and then its register as
# the released level's SDFHx1 LVT, and put the cells back. The swaps keep each cell's pins,
# so the routed parasitics still apply, and nothing is written.
set worst_row [lindex [lsort -real -index 3 $axi_rows] 0]
set worst_from [resolve [lindex $worst_row 0]]
set worst_to [resolve [lindex $worst_row 1]]
set worst [lindex [find_timing_paths -from $worst_from -to $worst_to -path_delay max -group_path_count 1] 0]
set worst_register [join [lrange [split [lindex $worst_row 1] /] 0 end-1] /]
set register_swap [list $worst_register [master_of $worst_register] SDFHx1_ASAP7_75t_L]
set swaps {}
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} continue
  set name [join [lrange [split [get_full_name $pin] /] 0 end-1] /]
  set master [master_of $name]
  if {[string match hold* $name] || ![regexp {^(.*)_(R|L)$} $master -> base]} continue
  lappend swaps $name $master ${base}_SL
}
set what_if [open $output_dir/what_if.tsv w]
puts $what_if "step\tcells\tslack_ps"
puts $what_if [format "as routed\t\t%.1f" [get_property $worst slack]]
foreach {step changes} [list "logic cells at SLVT" $swaps "and the register as SDFHx1_ASAP7_75t_L" $register_swap] {
  foreach {name old new} $changes {
    replace_cell [get_cells [exact $name]] $new
  }
  set paths [find_timing_paths -from $worst_from -to $worst_to -path_delay max -group_path_count 1]
  puts $what_if [format "%s\t%s\t%.1f" $step [join [lmap {name old new} $changes {format "%s %s>%s" $name $old $new}] ", "] \
    [get_property [lindex $paths 0] slack]]
  with_output_to_variable text {report_checks -from $worst_from -to $worst_to -path_delay max \
    -fields {input_pins slew cap fanout} -digits 1}
  puts $report_file "== m_axi_worst, $step\n$text"
}
foreach {name old new} [concat $swaps $register_swap] {
  replace_cell [get_cells [exact $name]] $old
}
close $what_if
puts "port paths: [expr {[llength $swaps] / 3}] logic cells of the worst m_axi_ path timed at SLVT and put back"

close $report_file
puts "port paths: reports in $output_dir"

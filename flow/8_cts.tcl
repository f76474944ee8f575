# Clock tree

source $::env(ROOT)/flow/back_end.tcl
open_scenes 7_detail_place 0
set block [ord::get_db_block]
set schedule [read_skew_schedule]

# Take the macro clock gates off the tree
# Each register-file clock pin has a gate of its own. The tree builder would give the
# gates a tree of their own, clocked well before the flops, so they are hung on the
# register tree once it stands.
set macro_gates {}
foreach pin [macro_clock_pins] {
  set pin_iterm [$block findITerm [get_full_name $pin]]
  set gate [[[$pin_iterm getNet] getFirstOutput] getInst]
  if {![get_property [get_cells [$gate getName]] is_clock_gate]} {
    error "cts: [get_full_name $pin] is driven by [$gate getName], not by a clock gate"
  }

  # Give the gate the tree's threshold flavour, so that it scales with the tree from SS to FF
  replace_cell [get_cells [$gate getName]] ICGx4_ASAP7_75t_SL
  set gate_clock [$gate findITerm CLK]
  lappend macro_gates [list $gate $pin_iterm [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "cts: [llength $macro_gates] macro clock gates held off the tree"

estimate_parasitics -placement

# Build the trees
set cts_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  {*}$clock_tree_options
report_cts

# Estimate the new clock nets' wires before any arrival is read
estimate_parasitics -placement

# Find the leaf net nearest to a pin below a clock net, through buffers only.
# Clock gates end the search, so a pin stays on its own gated or free branch.
proc nearest_leaf {root_net iterm} {
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance 1e12
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[get_property [get_cells [$inst getName]] is_buffer]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {![get_property [get_cells [$inst getName]] is_clock_gate]} {
        set drives_registers 1
      }
    }
    if {!$drives_registers} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Pad a set of clock pins until their late arrival reaches a target.
# Each round puts a driver in front of the pins and turns the driver before it into a
# small chain buffer. Where the last driver overshoots, it takes the size and threshold
# flavour that lands nearest. The macros' clock pins load 25 fF, too much for BUFx2.
# The chain is SLVT like the tree, so that an offset scales with the tree from SS to FF.
set chain_cell BUFx2_ASAP7_75t_SL
set driver_cells {}
foreach size {BUFx4f BUFx5 BUFx6f BUFx8} {
  foreach flavour {SL L R} {
    lappend driver_cells ${size}_ASAP7_75t_$flavour
  }
}
set chain_tolerance 4.0
set chain_count 0
proc pad_clock_pins {pins target scene label} {
  global block chain_cell driver_cells chain_tolerance chain_count
  set added {}
  set arrival [mean_arrival $pins $scene]
  while {$target - $arrival > 2 * $chain_tolerance} {
    if {[llength $added]} {
      replace_cell [lindex $added end] $chain_cell
    }
    lassign [[$block findITerm [get_full_name [lindex $pins 0]]] getAvgXY] ok x y
    incr chain_count
    set buffer [insert_buffer -buffer_cell [lindex $driver_cells 0] -load_pins $pins \
      -location [list [microns $x] [microns $y]] \
      -buffer_name ${label}_$chain_count -net_name ${label}_net_$chain_count]
    lappend added $buffer
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean_arrival $pins $scene]
    if {$arrival - $before < 1.0} {
      error "cts: a chain buffer moved $label by [format %.1f [expr {$arrival - $before}]] ps"
    }
    if {$arrival - $target > $chain_tolerance} {
      set best [list [expr {abs($arrival - $target)}] [lindex $driver_cells 0]]
      foreach cell [lrange $driver_cells 1 end] {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set trial [mean_arrival $pins $scene]
        if {abs($trial - $target) < [lindex $best 0]} {
          set best [list [expr {abs($trial - $target)}] $cell]
        }
      }
      replace_cell $buffer [lindex $best 1]
      estimate_parasitics -placement
      set arrival [mean_arrival $pins $scene]
    }
  }
  foreach buffer $added {
    set_dont_touch $buffer
  }
  return $arrival
}


# Hang the macro gates on the register tree
# Each gate moves beside its macro clock pin and gets a feed buffer of its own, placed
# beside the driver of the net above the leaf nearest to that pin. The gate's wire then
# loads only the feed buffer's net, and the shared tree net sees one small input pin.
# On release 2.0's first tree, seven gates with up to 110 um of wire on one net put the
# clk_core registers below it 37 ps late, which a larger driver did not cure.
# Where the pin lands late against its clock's registers, the feed buffer takes its
# input from up to three nets higher. A pin that then lands early gets a chain.
set register_means {}
foreach clock {clk_core clk_fab clk_pix} {
  dict set register_means $clock [mean_arrival [register_clock_pins $clock] func_ss]
}
set macro_lateness 10.0
set macro_climb 3
# Feed buffers by input load: BUFx8 has the smallest (0.85 fF against the gate's 2.2 fF),
# BUFx12f and BUFx16f the largest (2.3 fF) and the shortest delay.
set feed_cells {BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set feed_tolerance 5.0
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach it [[$driver getInst] getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
      return [$it getNet]
    }
  }
  return ""
}

# Mean late arrival at a net's loads other than the macro gates and their feed buffers
set gate_insts [lmap entry $macro_gates {lindex $entry 0}]
set feed_buffers {}
proc load_arrival {net} {
  global gate_insts feed_buffers
  set pins {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    if {[$it isInputSignal] && $inst ni $gate_insts && $inst ni $feed_buffers} {
      lappend pins [get_pins [$it getName /]]
    }
  }
  mean_arrival $pins func_ss
}

# Note a net's load arrival once
set feed_arrivals {}
proc note_feed {net} {
  global feed_arrivals
  if {![dict exists $feed_arrivals [$net getName]]} {
    dict set feed_arrivals [$net getName] [load_arrival $net]
  }
}

# Move a feed buffer onto a net, beside the net's driver
proc feed_from {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lassign [[$net getFirstOutput] getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

# Note the load arrival of every net that may feed a gate, before any gate joins
set gate_leaves {}
foreach entry $macro_gates {
  lassign $entry gate pin_iterm net_name
  set leaf [nearest_leaf [$block findNet $net_name] $pin_iterm]
  if {$leaf eq ""} {
    error "cts: no leaf net below $net_name for [$gate getName]"
  }
  dict set gate_leaves $gate $leaf
  set feed [net_above $leaf]
  for {set level 0} {$level <= $macro_climb && $feed ne ""} {incr level} {
    note_feed $feed
    set feed [net_above $feed]
  }
}

foreach entry $macro_gates {
  lassign $entry gate pin_iterm net_name
  set name [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]
  lassign [$pin_iterm getAvgXY] ok x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set feed [net_above [dict get $gate_leaves $gate]]

  # Give the gate its feed buffer
  [$gate findITerm CLK] connect $feed
  lassign [[$feed getFirstOutput] getAvgXY] ok fx fy
  set inserted [insert_buffer -buffer_cell [lindex $feed_cells 0] -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [microns $fx] [microns $fy]] \
    -buffer_name macro_feed -net_name macro_feed_net]
  set buffer [$block findInst [get_full_name $inserted]]
  set cell [get_cells [$buffer getName]]
  lappend feed_buffers $buffer
  replace_cell $cell [lindex $feed_cells end]
  feed_from $buffer $feed
  lassign [clock_arrivals [get_pins $name] func_ss] clock arrival
  if {$arrival eq ""} {
    error "cts: no clock reaches $name through [$gate getName]"
  }
  set mean [dict get $register_means $clock]

  # Climb while the pin lands late behind the fastest feed buffer
  # Each gate that climbs loads a net nearer the root, which delays every sink below it.
  set lateness [expr {$arrival - $mean}]
  set best [list $lateness $feed]
  for {set level 0} {$level < $macro_climb && $lateness > $macro_lateness} {incr level} {
    set feed [net_above $feed]
    if {$feed eq "" || [llength [$feed getBTerms]]} break
    feed_from $buffer $feed
    set lateness [expr {[clock_arrival [get_pins $name] func_ss] - $mean}]
    set best [list $lateness $feed]
  }
  if {[lindex $best 1] ne [[$buffer findITerm A] getNet]} {
    feed_from $buffer [lindex $best 1]
  }

  # Take the smallest feed buffer that lands the pin within the tolerance, else the nearest
  set sized {}
  foreach master $feed_cells {
    replace_cell $cell $master
    estimate_parasitics -placement
    set trial [expr {abs([clock_arrival [get_pins $name] func_ss] - $mean)}]
    if {$trial <= $feed_tolerance} {
      set sized [list $trial $master]
      break
    }
    if {![llength $sized] || $trial < [lindex $sized 0]} {
      set sized [list $trial $master]
    }
  }
  replace_cell $cell [lindex $sized 1]
  estimate_parasitics -placement
  puts [format "cts: %s by %s, fed by %s %s from %s, %+.1f ps against the %s registers" $name \
    [$gate getName] [$buffer getName] [lindex $sized 1] [[lindex $best 1] getName] \
    [expr {[clock_arrival [get_pins $name] func_ss] - $mean}] $clock]
}

# Share one feed buffer among the gates that hang on one net and lie close
# A feed buffer's input at the driver costs the net's other sinks about 1 ps a fF, and
# up to a dozen gates may climb to the same net. The shared buffer takes the smallest
# size that lands none of its gates more than the tolerance late; gates that it lands
# early get their chains below.
set share_span 50.0
set sharing {}
foreach entry $macro_gates {
  set gate [lindex $entry 0]
  set buffer [[[$gate findITerm CLK] getNet] getFirstOutput]
  set feed [[[$buffer getInst] findITerm A] getNet]
  dict lappend sharing [$feed getName] $gate
}
proc pin_lateness {gates} {
  global register_means
  set worst -1e9
  foreach gate $gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        lassign [clock_arrivals [get_pins $name] func_ss] clock arrival
        set worst [expr {max($worst, $arrival - [dict get $register_means $clock])}]
      }
    }
  }
  return $worst
}
dict for {feed_name gates} $sharing {
  set clusters {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cx cy members
      if {abs($x - $cx) + abs($y - $cy) <= [dbu $share_span]} {
        lset clusters $i 2 [concat $members [list $gate]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $gate]]
    }
  }
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set kept [[[[lindex $members 0] findITerm CLK] getNet] getFirstOutput]
    set kept [$kept getInst]
    set shared_net [[$kept findITerm Y] getNet]
    foreach gate [lrange $members 1 end] {
      set input [$gate findITerm CLK]
      set old_net [$input getNet]
      set old_buffer [[$old_net getFirstOutput] getInst]
      $input disconnect
      $input connect $shared_net
      set feed_buffers [lsearch -all -inline -not -exact $feed_buffers $old_buffer]
      odb::dbInst_destroy $old_buffer
      odb::dbNet_destroy $old_net
    }
    set cell [get_cells [$kept getName]]
    set feed [$block findNet $feed_name]
    for {set level 0} {1} {incr level} {
      set sized {}
      foreach master $feed_cells {
        replace_cell $cell $master
        estimate_parasitics -placement
        set late [pin_lateness $members]
        if {$late <= $feed_tolerance} {
          set sized [list $late $master]
          break
        }
        if {![llength $sized] || $late < [lindex $sized 0]} {
          set sized [list $late $master]
        }
      }
      replace_cell $cell [lindex $sized 1]
      estimate_parasitics -placement

      # Climb where even the largest buffer lands a gate late
      set above [net_above $feed]
      if {[lindex $sized 0] <= $feed_tolerance || $level >= $macro_climb || $above eq ""
          || [llength [$above getBTerms]]} break
      set feed $above
      feed_from $kept $feed
    }
    puts [format "cts: %s %s on %s feeds %d gates, the latest pin at %+.1f ps" [$kept getName] \
      [lindex $sized 1] [$feed getName] [llength $members] [lindex $sized 0]]
  }
}

# Delay the pins that land early
# One tree level moves a pin by about 45 ps, so a pin that had to climb may land early.
# A chain in front of its gate, on the feed buffer's own net, brings it back to the mean.
foreach clock {clk_core clk_fab clk_pix} {
  dict set register_means $clock [mean_arrival [register_clock_pins $clock] func_ss]
}
# A chain's input loads the shared feed net, so a second round catches the gates beside it.
foreach round {1 2} {
  foreach entry $macro_gates {
    lassign $entry gate pin_iterm
    set name [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]
    lassign [clock_arrivals [get_pins $name] func_ss] clock arrival
    set offset [expr {$arrival - [dict get $register_means $clock]}]
    if {$offset >= -2 * $chain_tolerance} continue
    set gate_pin [get_pins [$gate getName]/CLK]
    pad_clock_pins [list $gate_pin] [expr {[clock_arrival $gate_pin func_ss] - $offset}] func_ss macro_pad
    puts [format "cts: %s delayed from %+.1f to %+.1f ps against the %s registers" $name $offset \
      [expr {[clock_arrival [get_pins $name] func_ss] - [dict get $register_means $clock]}] $clock]
  }
}
foreach gate $gate_insts {
  set_dont_touch [get_cells [$gate getName]]
}
foreach buffer $feed_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# Report each feed net's other loads against their arrival before the feed buffers joined
# The rows hold the tree's own target: no feed net's other loads land more than the
# tolerance later than before.
set feed_report [open $flow_dir/reports/feed_nets.txt w]
set feed_rows [open $flow_dir/reports/feed_nets.rows w]
puts $feed_report "Feed nets of the macro clock gates at SS, func, placement parasitics, in ps"
puts $feed_report [format "%-28s %-26s %7s %9s %9s %8s" net driver feeds before after later]
foreach name [lsort [dict keys $feed_arrivals]] {
  set net [$block findNet $name]
  set count 0
  foreach it [$net getITerms] {
    if {[$it getInst] in $feed_buffers} {
      incr count
    }
  }
  if {!$count} continue
  set before [dict get $feed_arrivals $name]
  set after [load_arrival $net]
  set later [expr {$after - $before}]
  set line [format "%-28s %-26s %7d %9.1f %9.1f %+8.1f" $name \
    [[[[$net getFirstOutput] getInst] getMaster] getName] $count $before $after $later]
  puts $feed_report $line
  puts "cts: feed $line"
  puts $feed_rows [format "feed_nets/%s\t%s\t%d feed buffers, other loads %+.1f ps later than before the gates, at most %+.1f" \
    $name [expr {$later <= $feed_tolerance ? "pass" : "fail"}] $count $later $feed_tolerance]
}
close $feed_rows

puts $feed_report "\nMacro clock pins against their clock's register mean at SS, func, in ps"
foreach entry $macro_gates {
  lassign $entry gate pin_iterm
  set name [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]
  lassign [clock_arrivals [get_pins $name] func_ss] clock arrival
  set line [format "%s at %+.1f ps against the %s registers" $name \
    [expr {$arrival - [dict get $register_means $clock]}] $clock]
  puts $feed_report $line
  puts "cts: $line"
}
close $feed_report

# Line the trees up for the shift clock
# In shift mode one tester clock drives all three trees, so the earlier trees get a
# delay ahead of their root to keep the shift clock within its skew limit.
set clock_means {}
foreach clock {clk_core clk_fab clk_pix} {
  dict set clock_means $clock [mean_arrival [register_clock_pins $clock] func_ss]
}
set latest [tcl::mathfunc::max {*}[dict values $clock_means]]
set root_tolerance 15.0
dict for {clock mean} $clock_means {
  puts [format "cts: %s mean arrival %.1f ps at func_ss, %.1f ps before the latest tree" \
    $clock $mean [expr {$latest - $mean}]]
  if {$latest - $mean <= $root_tolerance} continue
  set port_net [[$block findBTerm $clock] getNet]
  set loads [lmap it [$port_net getITerms] {get_pins [$it getName /]}]
  set root_arrival [mean_arrival $loads func_ss]
  pad_clock_pins $loads [expr {$root_arrival + $latest - $mean}] func_ss root_delay_$clock
  puts [format "cts: %s mean arrival now %.1f ps" $clock \
    [mean_arrival [register_clock_pins $clock] func_ss]]
}

# Group pins that share a net and lie close, so that one chain serves them.
set cluster_span 15.0
proc pin_clusters {pins span} {
  global block
  set clusters {}
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] ok x y
    set net [get_full_name [get_nets -of_objects $pin]]
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cluster_net cx cy members
      if {$cluster_net eq $net && abs($x - $cx) + abs($y - $cy) <= [dbu $span]} {
        lset clusters $i 3 [concat $members [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $net $x $y [list $pin]]
    }
  }
  return [lmap cluster $clusters {lindex $cluster 3}]
}

# Realize the skew schedule
# Offsets count from the mean arrival of the clk_core registers outside every group,
# at SS in the functional mode. Pins that share a leaf net move together.
set scheduled {}
dict for {name group} $schedule {
  set pins [skew_group_pins $group]
  if {![llength $pins]} {
    error "cts: skew group $name matches no pin"
  }
  dict set scheduled $name $pins
}
set members [concat {*}[dict values $scheduled]]
set core_mean [mean_arrival [register_clock_pins clk_core $members] func_ss]
dict for {name pins} $scheduled {
  set offset [dict get $schedule $name offset]
  if {abs($offset) > 150} {
    error "cts: skew group $name asks $offset ps, beyond 150 ps"
  }
  if {$offset < 0} {
    error "cts: skew group $name is early; only late groups are built"
  }
  set target [expr {$core_mean + $offset}]
  foreach cluster [pin_clusters $pins $cluster_span] {
    set arrival [pad_clock_pins $cluster $target func_ss skew_$name]
    puts [format "cts: %s %d pins near %s at %+.1f ps against %+.1f" $name [llength $cluster] \
      [get_full_name [lindex $cluster 0]] [expr {$arrival - $core_mean}] $offset]
  }
}

# Route the clk_core trunk high
# The trunk runs from the south-west corner to the tree's root near the sink centroid.
foreach net [clock_trunk_nets clk_core] {
  keep_nets_on_layers [get_nets [$net getName]] M6-M7
  puts "cts: trunk net [$net getName] on M6-M7"
}

# Legalize the new cells
detailed_placement
check_placement

# Report the trees
reread_constraints {func shift}
estimate_parasitics -placement
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts "== clock arrivals at $scene"
  report_clock_latency -scenes $scene
}
report_scenes "after the clock tree"

save_stage 8_cts

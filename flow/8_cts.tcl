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

# Hang the macro gates on the register tree
# Each gate moves beside its macro clock pin and is fed from the net above the leaf
# nearest to that pin. Where the pin lands late against its clock's registers, the gate
# is fed from up to three nets higher, whichever lands the pin nearest to their mean.
set register_means {}
foreach clock {clk_core clk_fab clk_pix} {
  dict set register_means $clock [mean_arrival [register_clock_pins $clock] func_ss]
}
set macro_lateness 10.0
set macro_climb 3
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

proc net_depth {net} {
  set depth 0
  while {[set net [net_above $net]] ne ""} {
    incr depth
  }
  return $depth
}

# Mean late arrival at a net's loads other than the macro gates
set gate_insts [lmap entry $macro_gates {lindex $entry 0}]
proc load_arrival {net} {
  global gate_insts
  set pins {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal] && [$it getInst] ni $gate_insts} {
      lappend pins [get_pins [$it getName /]]
    }
  }
  mean_arrival $pins func_ss
}

# Note each feed net's load arrival before the first gate joins it
set feed_arrivals {}
proc note_feed {net} {
  global feed_arrivals
  if {![dict exists $feed_arrivals [$net getName]]} {
    dict set feed_arrivals [$net getName] [load_arrival $net]
  }
}

foreach entry $macro_gates {
  lassign $entry gate pin_iterm net_name
  set name [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]
  lassign [$pin_iterm getAvgXY] ok x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set leaf [nearest_leaf [$block findNet $net_name] $pin_iterm]
  if {$leaf eq ""} {
    error "cts: no leaf net below $net_name for [$gate getName]"
  }
  set feed [net_above $leaf]
  set input [$gate findITerm CLK]
  note_feed $feed
  $input connect $feed
  estimate_parasitics -placement
  lassign [clock_arrivals [get_pins $name] func_ss] clock arrival
  if {$arrival eq ""} {
    error "cts: no clock reaches $name through [$gate getName]"
  }
  set lateness [expr {$arrival - [dict get $register_means $clock]}]
  set best [list [expr {abs($lateness)}] $feed]
  for {set level 0} {$level < $macro_climb && $lateness > $macro_lateness} {incr level} {
    set feed [net_above $feed]
    if {$feed eq "" || [llength [$feed getBTerms]]} break
    note_feed $feed
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set lateness [expr {[clock_arrival [get_pins $name] func_ss] - [dict get $register_means $clock]}]
    if {abs($lateness) < [lindex $best 0]} {
      set best [list [expr {abs($lateness)}] $feed]
    }
  }
  if {[lindex $best 1] ne [$input getNet]} {
    $input disconnect
    $input connect [lindex $best 1]
    estimate_parasitics -placement
  }
  set_dont_touch [get_cells [$gate getName]]
  set lateness [expr {[clock_arrival [get_pins $name] func_ss] - [dict get $register_means $clock]}]
  puts [format "cts: %s by %s from %s, %+.1f ps against the %s registers" $name \
    [$gate getName] [[lindex $best 1] getName] $lateness $clock]
}

# Upsize the drivers of the nets that feed gates
# A gate and its wire load the feed net, which slows every sink below it: on one trial
# layout 400 clk_core registers landed 40 ps late below a BUFx4f that fed eight gates.
# Where a feed net's other loads land more than 5 ps after their arrival before the gates
# joined, its driver takes the larger tree buffer that brings them nearest to it, from
# the root down. A smaller buffer is never taken, since its lighter input only helps the
# net above at the cost of this one.
set feed_tolerance 5.0

set feeds {}
foreach entry $macro_gates {
  set net [[[lindex $entry 0] findITerm CLK] getNet]
  dict set feeds [$net getName] [net_depth $net]
}
foreach name [lsort -command {apply {{a b} {
  global feeds
  expr {[dict get $feeds $a] - [dict get $feeds $b]}
}}} [dict keys $feeds]] {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set cell [get_cells [$driver getName]]
  if {![get_property $cell is_buffer]} continue
  set target [dict get $feed_arrivals $name]
  set before [[$driver getMaster] getName]
  set lateness [expr {[load_arrival $net] - $target}]
  if {$lateness <= $feed_tolerance} {
    puts [format "cts: %s keeps %s, its loads %+.1f ps from their arrival before the gates" \
      $name $before $lateness]
    continue
  }
  set best [list [expr {abs($lateness)}] $before]
  set larger [lrange $cts_buffers 0 [expr {[lsearch $cts_buffers $before] - 1}]]
  if {[lsearch $cts_buffers $before] < 0} {
    set larger $cts_buffers
  }
  foreach master $larger {
    replace_cell $cell $master
    estimate_parasitics -placement
    set error [expr {abs([load_arrival $net] - $target)}]
    if {$error < [lindex $best 0]} {
      set best [list $error $master]
    }
  }
  replace_cell $cell [lindex $best 1]
  estimate_parasitics -placement
  puts [format "cts: %s driven by %s, was %s, its loads %+.1f ps from their arrival before the gates" \
    $name [lindex $best 1] $before [expr {[load_arrival $net] - $target}]]
}

foreach entry $macro_gates {
  lassign $entry gate pin_iterm
  set name [[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName]
  lassign [clock_arrivals [get_pins $name] func_ss] clock arrival
  puts [format "cts: %s at %+.1f ps against the %s registers" $name \
    [expr {$arrival - [dict get $register_means $clock]}] $clock]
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

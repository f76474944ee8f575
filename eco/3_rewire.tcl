# Rewiring of the spares

source $::env(ROOT)/flow/common.tcl
set base_flow $::env(BASE_FLOW)
read_db $base_flow/12_final.odb
set block [ord::get_db_block]
file mkdir reports
set touched {}

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc net_named {kind name} {
  global block
  set net [$block findNet $name]
  if {$kind eq "new"} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
  } elseif {$net eq "NULL"} {
    error "metal eco: the base layout has no net $name"
  }
  return $net
}

# Free a spare's pin from its tie, or its open output
proc free_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {![string match spare_*_low_* [$net getName]] && ![string match spare_*_high_* [$net getName]]} {
      error "metal eco: [$inst getName]/$pin is on [$net getName], not on a tie"
    }
    $net setDoNotTouch 0
    touch $net
    $iterm disconnect
  }
  return $iterm
}

proc join_pin {inst pin net} {
  set iterm [free_pin $inst $pin]
  $iterm connect $net
  touch $net
}

# Read the assignment
set assignment [open $::env(FLOW)/patch/assignment.tsv]
set spares {}
set flops {}
set ports {}
set clocks {}
set pins {}
while {[gets $assignment line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell - flop {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $fields 2]} {
        error "metal eco: spare [lindex $fields 1] is not a [lindex $fields 2] of the base layout"
      }
      dict set spares [lindex $fields 1] $inst
      if {[lindex $fields 0] eq "flop"} {
        dict set flops [lindex $fields 1] [lindex $fields 3]
      }
    }
    pin {lappend pins [lrange $fields 1 end]}
    port {dict set ports [lindex $fields 1] [lrange $fields 2 3]}
    clock {dict set clocks [lindex $fields 1] [lrange $fields 2 3]}
  }
}
close $assignment
puts "metal eco: [dict size $spares] spares, [dict size $flops] of them flops"

# Clear dont_touch on the spares that the fix uses
dict for {name inst} $spares {
  $inst setDoNotTouch 0
}

# Join the pins of the patch
foreach pin $pins {
  lassign $pin name pin_name kind net_name
  join_pin [dict get $spares $name] $pin_name [net_named $kind $net_name]
}

# Drive each changed port from the patch, behind its port buffer
dict for {port net_spec} $ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "metal eco: port $port has no port buffer"
  }
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  touch $old_net
  $input disconnect
  set new_net [net_named {*}$net_spec]
  $input connect $new_net
  touch $new_net
  puts "metal eco: port buffer [$buffer getName] of $port now reads [$new_net getName], in place of [$old_net getName]"
}

# Root of a clock net: the port or clock gate behind its buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    if {![string match BUF* $master] && ![string match CKBUF* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  while {1} {
    set source [clock_source $net]
    if {[lindex $source 0] ne "gate"} {
      return [lindex $source 1]
    }
    global block
    set net [[[$block findInst [lindex $source 1]] findITerm CLK] getNet]
  }
}

proc distance {inst x y} {
  set box [$inst getBBox]
  expr {abs([microns [$box xCenter]] - $x) + abs([microns [$box yCenter]] - $y)}
}

# Nets of the base that clock registers, by their clock's root
# A net that clocks only clock gates sits higher in the tree, and its arrival is about
# 40 ps early for a register (run ME1).
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match spare_* [$inst getName]] || [$master isBlock]
      || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  dict set leaves [[$clock getNet] getName] [$clock getNet]
}

# Clock each flop from the leaf of its clock nearest to it
dict for {name register} $flops {
  set inst [dict get $spares $name]
  set box [$inst getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set wanted [dict get $clocks $name]
  set best ""
  set best_distance inf
  dict for {leaf_name net} $leaves {
    if {[clock_source $net] ne $wanted} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set d [distance [$iterm getInst] $x $y]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "metal eco: no leaf of [join $wanted] for $name"
  }
  join_pin $inst CLK $best
  puts [format "metal eco: %s (%s) clocked from %s, %.1f um from its nearest sink" $name $register \
    [$best getName] $best_distance]
}

# Put both flops on the chain of the nearest clk_fab scan flop, ahead of it, with the shift
# enable of that flop
set names [dict keys $flops]
set first [dict get $spares [lindex $names 0]]
set box [$first getBBox]
set x [microns [$box xCenter]]
set y [microns [$box yCenter]]
set after ""
set after_distance inf
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set si [[$inst findITerm SI] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$si eq "NULL" || $clock eq "NULL" || [clock_port $clock] ne "clk_fab"} {
    continue
  }
  # The chain must come from another flop, not from a scan input
  set from_flop 0
  foreach iterm [$si getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set from_flop 1
    }
  }
  if {!$from_flop} {
    continue
  }
  set d [distance $inst $x $y]
  if {$d < $after_distance} {
    set after $inst
    set after_distance $d
  }
}
if {$after eq ""} {
  error "metal eco: no clk_fab scan flop to join"
}
set after_si [$after findITerm SI]
set chain_net [$after_si getNet]
set enable [[$after findITerm SE] getNet]
touch $chain_net
$after_si disconnect
set previous $chain_net
foreach name $names {
  set inst [dict get $spares $name]
  join_pin $inst SI $previous
  join_pin $inst SE $enable
  set previous [[$inst findITerm QN] getNet]
}
$after_si connect $previous
touch $previous
puts [format "metal eco: the flops join the chain ahead of %s, %.1f um away, on %s" [$after getName] \
  $after_distance [$chain_net getName]]

# Pad the paths into the packet copy with spares of its group
# Its gated clock comes about 40 ps after the flag's free clock at FF, and the first route
# held SI by -8.0 ps and D by +0.1 ps, with the flag's QN at about 38 ps (run M1).
set hold_pads {
  u_status.packet_discarded$_DFF_P_ D {xor2}
  u_status.packet_discarded$_DFF_P_ SI {buf buf}
}
set pad_rows {}
foreach {register pin kinds} $hold_pads {
  set flop ""
  dict for {name target} $flops {
    if {$target eq $register} {
      set flop [dict get $spares $name]
    }
  }
  if {$flop eq ""} {
    error "metal eco: no spare flop stands for $register"
  }
  regexp {^spare_(\d+)_} [$flop getName] -> group
  set iterm [$flop findITerm $pin]
  set net [$iterm getNet]
  touch $net
  $iterm disconnect
  set step 0
  foreach kind $kinds {
    set pad ""
    foreach inst [$block getInsts] {
      if {[string match spare_${group}_${kind}_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
        if {$pad eq "" || [$inst getName] < [$pad getName]} {
          set pad $inst
        }
      }
    }
    if {$pad eq ""} {
      error "metal eco: group $group has no free $kind for the hold pad of $register/$pin"
    }
    dict set spares [$pad getName] $pad
    $pad setDoNotTouch 0
    join_pin $pad A $net
    set net [net_named new "[string map {$_DFF_P_ {}} $register]_[string tolower $pin]_pad$step"]
    join_pin $pad Y $net
    lappend pad_rows [list [$pad getName] [[$pad getMaster] getName] $group "hold pad of $register/$pin" 0.0]
    incr step
  }
  $iterm connect $net
  touch $net
  puts "metal eco: $register/$pin padded with [llength $kinds] spares"
}

# Report the spares used, the hold pads too
set report [open reports/spares_used.tsv w]
set assigned [open $::env(FLOW)/patch/spares_assigned.tsv]
puts -nonewline $report [read $assigned]
close $assigned
foreach row $pad_rows {
  puts $report [join $row \t]
}
close $report

# Set dont_touch again on the spares and their ties
dict for {name inst} $spares {
  $inst setDoNotTouch 1
}
dict for {name net} $touched {
  if {[string match spare_* $name]} {
    $net setDoNotTouch 1
  }
}

# Write the nets whose pins changed
set out [open reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
puts "metal eco: [dict size $touched] nets touched"
write_db $::env(FLOW)/3_rewire.odb

# ECO logic on the frozen layout

source $::env(ROOT)/flow/common.tcl
set eco_dir $flow_dir/eco
read_db $flow_dir/12_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the cones of the new and changed registers and outputs
set registers {}
set cone_cells {}
set cell_pins {}
set outputs {}
set leaves {}
set listing [open $eco_dir/cones.tsv]
while {[gets $listing line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register { dict set registers [lindex $fields 1] [lrange $fields 2 3] }
    cell { dict set cone_cells [lindex $fields 1] [lindex $fields 2] }
    pin { dict lappend cell_pins [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
    output { dict set outputs [lindex $fields 1] [lindex $fields 2] }
    leaf { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
    default { error "eco: unread line in cones.tsv: $line" }
  }
}
close $listing
puts "eco: [dict size $registers] registers, [dict size $cone_cells] cone cells, [dict size $outputs] outputs, [dict size $leaves] leaves"

proc layout_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

# Make the new registers as scan flops of the synthesized size and flavour
set added {}
set new_flops {}
dict for {name entry} $registers {
  lassign $entry master kind
  if {$kind ne "new"} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    error "eco: register $name is a $master, which has no scan twin here"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [layout_name $name]]
  dict set new_flops $name $flop
  lappend added $flop
}

# Make the cone cells
set made {}
set index 0
dict for {name master} $cone_cells {
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master eco_cell_$index]
  dict set made $name $inst
  lappend added $inst
  incr index
}

# Map each leaf of the cones to its net in the layout
set net_map {}
set anchors {}
set net_index 0
proc new_net {} {
  global net_index
  set net [odb::dbNet_create [ord::get_db_block] eco_net_$net_index]
  incr net_index
  return $net
}

set tie_index 0
set port_index 0
set pinned {}
dict for {net leaf} $leaves {
  lassign $leaf kind what pin
  switch $kind {
    register {
      if {[dict exists $new_flops $what]} {
        set inst [dict get $new_flops $what]
      } else {
        set inst [find_inst $what]
        dict set anchors $net $inst
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net]
      }
      dict set net_map $net [$iterm getNet]
    }
    port {
      # Join the end of the port's buffer chain where it has one, which holds the hold
      # padding that the port needs, and give the port a buffer otherwise, so that no port
      # meets logic directly
      set bterm [$block findBTerm $what]
      if {$bterm eq "NULL"} {
        error "eco: no port $what"
      }
      if {[$bterm getNet] eq "NULL"} {
        set port_net [odb::dbNet_create $block $what]
        $bterm connect $port_net
      }
      set port_net [$bterm getNet]
      set buffer ""
      set chain_net $port_net
      while {1} {
        set loads [lmap iterm [$chain_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          break
        }
        set buffer [[lindex $loads 0] getInst]
        set chain_net [[$buffer findITerm Y] getNet]
      }
      if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_port_buffer_$port_index]
        incr port_index
        lappend added $buffer
        dict set pinned $buffer 1
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect [new_net]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
      }
      dict set anchors $net $buffer
      dict set net_map $net [[$buffer findITerm Y] getNet]
    }
    constant {
      set master [expr {$what ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$tie_index]
      incr tie_index
      lappend added $tie
      set tie_net [new_net]
      [$tie findITerm [expr {$what ? "H" : "L"}]] connect $tie_net
      dict set net_map $net $tie_net
    }
  }
}

# Give every other net of the cones a net of its own
proc mapped_net {net} {
  global net_map
  if {![dict exists $net_map $net]} {
    dict set net_map $net [new_net]
  }
  dict get $net_map $net
}

# Wire the cone cells and the new registers, but for the clock, which the scan stage joins
dict for {name inst} $made {
  foreach {pin net} [dict get $cell_pins $name] {
    [$inst findITerm $pin] connect [mapped_net $net]
  }
}
dict for {name flop} $new_flops {
  foreach {pin net} [dict get $cell_pins $name] {
    if {$pin in {D QN}} {
      set iterm [$flop findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [mapped_net $net]
      }
    }
  }
}

# Feed changed registers from their new cones
dict for {name entry} $registers {
  lassign $entry master kind
  if {$kind ne "changed"} {
    continue
  }
  set d [[find_inst $name] findITerm D]
  foreach {pin net} [dict get $cell_pins $name] {
    if {$pin eq "D"} {
      $d disconnect
      $d connect [mapped_net $net]
    }
  }
}

# Drive each changed output from its new cone, through the port buffer where there is one
set replaced_nets {}
dict for {port net} $outputs {
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  set driver [$old_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    lappend replaced_nets [$input getNet]
    $input disconnect
    $input connect [mapped_net $net]
    dict set anchors $net [$driver getInst]
  } else {
    lappend replaced_nets $old_net
    $bterm disconnect
    $bterm connect [mapped_net $net]
  }
}

# Remove the logic that drives nothing now
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set destroyed {}
set candidates {}
foreach net $replaced_nets {
  lappend candidates [[$net getFirstOutput] getInst]
}
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[dict exists $destroyed $inst]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![drives_nothing $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    dict set destroyed $inst 1
    set outputs_of [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach net $outputs_of {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    foreach net $inputs {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend next [$driver getInst]
      }
    }
  }
  set candidates $next
}
puts "eco: [llength $removed] cells drive nothing now and are removed"

# Start each new cell at the mean of what it joins
# Leaf nets count at their driver and outputs at their port buffer, and wide nets such as
# the reset not at all. Cells joined only to new cells follow them.
set position {}
set neighbours {}
foreach inst $added {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set anchor ""
    dict for {netlist_net layout_net} $net_map {
      if {$layout_net eq $net && [dict exists $anchors $netlist_net] && [llength [$net getITerms]] < 32} {
        set anchor [dict get $anchors $netlist_net]
      }
    }
    if {$anchor ne ""} {
      lappend fixed [$anchor getLocation]
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && $other_inst in $added} {
        lappend moving $other_inst
      }
    }
  }
  dict set neighbours $inst [list $fixed $moving]
}

set all_fixed {}
dict for {inst entry} $neighbours {
  lappend all_fixed {*}[lindex $entry 0]
}
set sum_x 0
set sum_y 0
foreach point $all_fixed {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set centre [list [expr {$sum_x / [llength $all_fixed]}] [expr {$sum_y / [llength $all_fixed]}]]
foreach inst $added {
  if {[dict exists $pinned $inst]} {
    dict set position $inst [$inst getLocation]
  } else {
    dict set position $inst $centre
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {[dict exists $pinned $inst]} {
      continue
    }
    lassign [dict get $neighbours $inst] fixed moving
    set points $fixed
    foreach other $moving {
      lappend points [dict get $position $other]
    }
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Note what was added and removed for the later stages and the frozen check
set record [open $eco_dir/changes.tsv w]
foreach inst $added {
  puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name $removed {
  puts $record "removed\t$name"
}
close $record
puts "eco: [llength $added] cells added, [llength $removed] removed"

write_db $eco_dir/2_cones.odb

# ECO scan chain and clock of the new flops

source $::env(ROOT)/flow/common.tcl
set eco_dir $flow_dir/eco
read_db $eco_dir/2_cones.odb
set block [ord::get_db_block]

# Find the new flops
set new_flops {}
set changes [open $eco_dir/changes.tsv]
while {[gets $changes line] >= 0} {
  lassign [split $line \t] kind name master
  if {$kind eq "added" && [string match SDFH* $master]} {
    lappend new_flops [$block findInst $name]
  }
}
close $changes
if {![llength $new_flops]} {
  error "eco: no new flop in changes.tsv"
}

# Follow a clock net back through buffers and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set through [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $through]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# List the clk_fab scan flops of the frozen layout with their places
# Flops behind a clock gate are left out, so that the new ones hang on a free leaf.
set fab_flops {}
set is_fab_flop {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [clock_root $clock_net] ne "clk_fab"} {
    continue
  }
  set gated 0
  set driver [$clock_net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gated 1
  }
  if {!$gated} {
    lappend fab_flops $inst
    dict set is_fab_flop $inst 1
  }
}
puts "eco: [llength $fab_flops] clk_fab flops on free leaves"

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst candidates} {
  set best ""
  set best_distance 0
  foreach other $candidates {
    set d [distance $inst $other]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

# Find the leaves of the clk_fab tree, each at its driving buffer
set leaf_place {}
foreach inst $fab_flops {
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_place $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set leaf_place $net [[$driver getInst] getLocation]
  }
}
puts "eco: [dict size $leaf_place] clk_fab leaves"

# Clock each new flop from the nearest leaf that has taken fewer than two new flops, so
# that no leaf's slew grows by much, and take the scan enable of its nearest clk_fab flop
set leaf_limit 2
set leaf_added {}
set touched {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  dict for {net place} $leaf_place {
    if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= $leaf_limit} {
      continue
    }
    set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  [$flop findITerm CLK] connect $best
  dict incr leaf_added $best
  dict set touched [$best getName] 1
  set se_net [[[nearest $flop $fab_flops] findITerm SE] getNet]
  [$flop findITerm SE] connect $se_net
  dict set touched [$se_net getName] 1
}
puts "eco: the new flops hang on [dict size $leaf_added] clk_fab leaves"

# Insert the new flops into a clk_fab chain
# The chain is cut after the clk_fab flop nearest to the new flops whose output feeds the
# scan input of another clk_fab flop. The new flops follow in nearest-next order.
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]

set best ""
foreach inst $fab_flops {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set successor ""
  foreach iterm [$output getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [dict exists $is_fab_flop [$iterm getInst]]} {
      set successor [$iterm getInst]
    }
  }
  if {$successor eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $d < [lindex $best 2]} {
    set best [list $inst $successor $d]
  }
}
if {$best eq ""} {
  error "eco: no clk_fab flop feeds another's scan input"
}
lassign $best before after
puts "eco: new flops go into the chain between [$before getName] and [$after getName]"

set order {}
set left $new_flops
set current $before
while {[llength $left]} {
  set next [nearest $current $left]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set current $next
}

set after_si [$after findITerm SI]
dict set touched [[$after_si getNet] getName] 1
set previous [[$before findITerm QN] getNet]
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$after_si disconnect
$after_si connect $previous
puts "eco: [llength $order] flops added to the chain"

# Note the nets whose pins changed here
set record [open $eco_dir/touched_scan_clock.txt w]
foreach name [dict keys $touched] {
  puts $record $name
}
close $record

write_db $eco_dir/3_scan_clock.odb

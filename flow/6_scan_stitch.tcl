# Scan stitching

source $::env(ROOT)/flow/common.tcl
open_stage 5_global_place
set block [ord::get_db_block]

# Follow a net back through buffers, inverters and clock gates to a port or a register
proc driving_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [driving_inst $net]
    if {$inst eq ""} {
      return ""
    }
    set through [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $through]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set inst [driving_inst $net]
    if {$inst eq ""} {
      return {}
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Sort the scan flops into clock domains
set domain_of {}
set members {}
foreach domain $scan_domains {
  dict set members $domain {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root_port [clock_root [[$inst findITerm CLK] getNet]]
  if {$root_port ni $scan_domains} {
    error "scan stitch: [$inst getName] is clocked from '$root_port', not from a scan domain"
  }
  dict lappend members $root_port $inst
  dict set domain_of [$inst getName] $root_port
}

# Mark the first stages of synchronizers, which take data from another clock or a port
set first_stages {}
foreach domain $scan_domains {
  foreach inst [dict get $members $domain] {
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind what
    if {$kind eq "port"} {
      dict set first_stages [$inst getName] 1
    } elseif {$kind eq "inst" && [dict exists $domain_of [$what getName]]
        && [dict get $domain_of [$what getName]] ne $domain} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "scan stitch: [dict size $first_stages] flops take data from another clock or a port"

# Share the chains out by flop count, at least one a domain
set total 0
foreach domain $scan_domains {
  incr total [llength [dict get $members $domain]]
}
set chains_of {}
set given 0
set remainders {}
foreach domain $scan_domains {
  set exact [expr {double($scan_chains) * [llength [dict get $members $domain]] / $total}]
  dict set chains_of $domain [expr {max(1, int($exact))}]
  incr given [dict get $chains_of $domain]
  lappend remainders [list $domain [expr {$exact - int($exact)}]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $scan_chains} {
    break
  }
  dict incr chains_of [lindex $pair 0]
  incr given
}

# Order each domain in vertical strips, serpentine in bands of rows, for short scan wires
set band [dbu 5.4]
set chains {}
foreach domain $scan_domains {
  set flops [lsort -integer -index 1 [lmap inst [dict get $members $domain] {
    list $inst [lindex [$inst getLocation] 0]
  }]]
  set count [dict get $chains_of $domain]
  set size [llength $flops]
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $size / $count}]
    set last [expr {($c + 1) * $size / $count - 1}]
    set strip {}
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 0]
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend strip [list $inst $row $key]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $strip]] {lindex $entry 0}]

    # End no chain on a synchronizer's first stage
    set end [expr {[llength $ordered] - 1}]
    for {set k $end} {$k >= 0} {incr k -1} {
      if {![dict exists $first_stages [[lindex $ordered $k] getName]]} {
        break
      }
    }
    if {$k < 0} {
      error "scan stitch: every flop of a $domain chain is a synchronizer's first stage"
    }
    if {$k != $end} {
      set keep [lindex $ordered $k]
      set ordered [linsert [lreplace $ordered $k $k] end $keep]
    }
    lappend chains [list $domain $ordered]
  }
}

# Find the scan ports
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Stitch scan_in, through each flop from QN to the next SI, to scan_out
[$block findNet scan_si_tie] setDoNotTouch 0
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # Hand scan_out over from its tie to the last flop
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie getITerms]] <= 3} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old_net
  }
  puts [format "scan stitch: chain %d (%s) %d flops" $index $domain [llength $flops]]
  incr index
}

# Remove the tie that held SI
set tie_net [$block findNet scan_si_tie]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] SI pins are still tied"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net

# Check the balance of each domain
foreach domain $scan_domains {
  set lengths [lmap chain $chains {
    expr {[lindex $chain 0] eq $domain ? [llength [lindex $chain 1]] : [continue]}
  }]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > (1.0 + $scan_balance) * $shortest} {
    error "scan stitch: $domain chains of $shortest to $longest flops are out of balance"
  }
}

# Buffer the ports, which also gives scan_en its buffer tree
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect

# Report the scan_en tree
set tree_buffers 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan stitch: scan_en drives through $tree_buffers buffers, at most $widest loads a net"

save_stage 6_scan_stitch

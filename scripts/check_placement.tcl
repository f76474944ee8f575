# Placement check

source $::env(ROOT)/flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$flow_dir/7_detail_place.odb"}]
set floorplan_record [expr {[info exists ::env(CHECK_FLOORPLAN)] && $::env(CHECK_FLOORPLAN) ne "" ? $::env(CHECK_FLOORPLAN) : "$flow_dir/reports/floorplan.txt"}]
puts "check: $database"
read_db $database
set block [ord::get_db_block]

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

# Read the floorplan record
set record [open $floorplan_record]
foreach line [split [string trim [read $record]] "\n"] {
  dict set planned {*}$line
}
close $record
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Outline and utilization
set start [dict get $planned start_utilization]
verdict start_utilization [expr {abs($start - $fp_utilization) <= $check_utilization_tolerance}] \
  [format "%.2f%% of the core at the floorplan, target %.0f%% +- %.0f" \
    [expr {100 * $start}] [expr {100 * $fp_utilization}] [expr {100 * $check_utilization_tolerance}]]
verdict aspect [expr {abs($core_width / $core_height - $fp_aspect) <= 0.02 * $fp_aspect}] \
  [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height [expr {$core_width / $core_height}]]
set placed_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set placed [expr {$placed_area / ($core_width * $core_height)}]

# Starting utilization with the spare cells counted
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spare_cells
  }
}
set start_spares [expr {$start + $spare_area / ($core_width * $core_height)}]
verdict start_with_spares [expr {abs($start_spares - $fp_utilization) <= $check_utilization_tolerance}] \
  [format "%.2f%% with %d spare cells of %.2f um2, target %.0f%% +- %.0f" [expr {100 * $start_spares}] \
    $spare_cells $spare_area [expr {100 * $fp_utilization}] [expr {100 * $check_utilization_tolerance}]]
verdict placed_utilization [expr {$placed >= $fp_utilization && $placed <= $fp_utilization + $check_placed_growth}] \
  [format "%.2f%% with taps, scan, buffers and repair, at most %.0f%%" \
    [expr {100 * $placed}] [expr {100 * ($fp_utilization + $check_placed_growth)}]]
puts [format "note SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

# Macros: groups, orientation, pin edges facing channels
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set banks {}
set group_x {}
foreach {group prefix} $fp_fifo_groups {
  set members [lmap inst $macros {expr {[string match "$prefix.*" [$inst getName]] ? $inst : [continue]}}]
  verdict group_$group [expr {[llength $members] == 4}] "[llength $members] banks under $prefix"
  lappend banks {*}$members
  lappend group_x [tcl::mathfunc::min {*}[lmap inst $members {microns [[$inst getBBox] xMin]}]]
}
verdict group_order [expr {$group_x eq [lsort -real $group_x]}] "main, inset, graphics from west to east"

set outside {}
set facing {}
foreach inst $banks {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 + $fp_fifo_west_fraction * $core_width - $check_position_tolerance || ($y0 + $y1) / 2 < $core_y0 + $core_height / 2.0} {
    lappend outside [$inst getName]
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend facing "[$inst getName] is $orient"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? $x0 : $x1}]
  foreach other $macros {
    lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    set gap [expr {$orient eq "R0" ? $pin_x - $ox1 : $ox0 - $pin_x}]
    if {$gap >= 0 && $gap < $fp_min_channel - 0.01} {
      lappend facing "[$inst getName] pin edge is [format %.2f $gap] um from [$other getName]"
    }
  }
}
verdict banks_north_east [expr {![llength $outside]}] \
  [expr {[llength $outside] ? "outside: $outside" : [format "12 banks in the north half, east of %.3f of the core width" $fp_fifo_west_fraction]}]
verdict bank_pin_edges [expr {![llength $facing]}] \
  [expr {[llength $facing] ? [join $facing "; "] : "every pin edge faces a channel of $fp_min_channel um or more"}]

set out_macro [lindex [find_macros_of $sram_out] 0]
lassign [box_microns [$out_macro getBBox]] x0 y0 x1 y1
verdict output_macro [expr {[$out_macro getOrient] eq "R0" && abs($x1 - $core_x1) < 0.01}] \
  "[$out_macro getName] [$out_macro getOrient] at the east edge, pins facing west"

# Keep-outs around macros
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $fp_macro_halo - 0.001 && $x1 > $mx0 - $fp_macro_halo + 0.001
        && $y0 < $my1 + $fp_macro_halo - 0.001 && $y1 > $my0 - $fp_macro_halo + 0.001} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] lies within $fp_macro_halo um of [$macro getName]"
      }
    }
  }
}
verdict macro_halos [expr {$intruders == 0}] "$intruders cells inside the $fp_macro_halo um halos"

# Pin sides
proc side_of {bterm} {
  global block
  lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set distances [list north [expr {$die_y1 - $y}] south [expr {$y - $die_y0}] \
    east [expr {$die_x1 - $x}] west [expr {$x - $die_x0}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  list $side $x $y
}

set rules {
  m_axi_* north s_axis_cfg_* north m_axis_stat_* north clk_fab north
  pix_* east clk_pix east
  dec0_* west dec1_* west
  scan_* south test_mode south rst_* south clk_core south
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  lassign [side_of $bterm] side x y
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name on the $side edge"
  }
  dict set pin_at $name [list $x $y]
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "every port on its edge"}]
lassign [dict get $pin_at clk_core] x y
verdict clk_core_corner [expr {$x < $core_x0 + 0.1 * $core_width && $y < $core_y0 + 0.1 * $core_height}] \
  [format "clk_core at %.1f %.1f" $x $y]
set axi_x [lmap {name place} $pin_at {expr {[string match m_axi_* $name] ? [lindex $place 0] : [continue]}}]
verdict axi_over_banks [expr {[tcl::mathfunc::min {*}$axi_x] >= [dict get $planned bank_row_x0] - $check_position_tolerance
    && [tcl::mathfunc::max {*}$axi_x] <= [dict get $planned bank_row_x1] + $check_position_tolerance}] \
  [format "m_axi_ pins from x %.1f to %.1f" [tcl::mathfunc::min {*}$axi_x] [tcl::mathfunc::max {*}$axi_x]]

# Routing layers: signals up to M7, M8 and M9 for supply only
set top_signal [lindex [split $route_signal_layers -] 1]
set top_clock [lindex [split $route_clock_layers -] 1]
verdict routing_layers [expr {$top_signal eq "M7" && $top_clock eq "M7"}] \
  "signals $route_signal_layers, clocks $route_clock_layers"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {($layer in {M8 M9}) != $supply} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getName] in {M8 M9}} {
        lappend high_wires [$net getName]
      }
    }
  }
}
verdict supply_layers [expr {![llength $high_pins] && ![llength $high_wires]}] \
  [expr {[llength $high_pins] || [llength $high_wires] ? [join [lrange [concat $high_pins $high_wires] 0 4] "; "] : "M8 and M9 carry supply pins and straps only"}]

# Scan chains: count, domains, balance, ends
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
    set net [[$inst findITerm $through] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      set further [next_flop [[$inst findITerm Y] getNet]]
      if {$further ne ""} {
        return $further
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# Spare flops stay off the chains while their scan input is on its tie
proc tied_spare {inst} {
  set net [[$inst findITerm SI] getNet]
  expr {[string match spare_* [$inst getName]] && $net ne "NULL" && [string match spare_* [$net getName]]}
}
set flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![tied_spare $inst] ? $inst : [continue]}
}]
set on_chain {}
set chain_faults {}
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flop [expr {$net eq "NULL" ? "" : [next_flop $net]}]
  set domains {}
  set length 0
  set last ""
  while {$flop ne "" && $length <= [llength $flops]} {
    if {[dict exists $on_chain [$flop getName]]} {
      lappend chain_faults "chain $index meets [$flop getName] twice"
      break
    }
    dict set on_chain [$flop getName] $index
    dict set domains [clock_root [[$flop findITerm CLK] getNet]] 1
    incr length
    set last $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]} {
    lappend chain_faults "chain $index does not end on scan_out\[$index\]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $index spans [dict keys $domains]"
  }
  dict lappend lengths [lindex [dict keys $domains] 0] $length
  puts [format "     chain %d: %d flops on %s" $index $length [dict keys $domains]]
}
verdict scan_chain_count [expr {$index == $scan_chains}] "$index chains, planned $scan_chains"
verdict scan_coverage [expr {[dict size $on_chain] == [llength $flops]}] \
  "[dict size $on_chain] of [llength $flops] scan flops on a chain"
set unbalanced {}
dict for {domain counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  if {$longest > (1.0 + $scan_balance) * $shortest} {
    lappend unbalanced "$domain $shortest to $longest"
  }
}
verdict scan_balance [expr {![llength $unbalanced]}] \
  [expr {[llength $unbalanced] ? [join $unbalanced "; "] : "chains of each domain within [expr {round(100 * $scan_balance)}]%"}]
verdict scan_domains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "each chain in one clock domain, from scan_in to scan_out"}]

# Chain ends on synchronizer first stages
set sync_ends {}
for {set i 0} {$i < $index} {incr i} {
  set net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    continue
  }
  set last [$driver getInst]
  set domain [clock_root [[$last findITerm CLK] getNet]]
  set data [[$last findITerm D] getNet]
  set from [$data getFirstOutput]
  while {$from ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$from getInst] getMaster] getName]]} {
    set data [[[$from getInst] findITerm A] getNet]
    set from [$data getFirstOutput]
  }
  set from_port [expr {[llength [$data getBTerms]] > 0}]
  set from_other_clock [expr {$from ne "NULL" && [string match SDFH* [[[$from getInst] getMaster] getName]]
    && [clock_root [[[$from getInst] findITerm CLK] getNet]] ne $domain}]
  if {$from_port || $from_other_clock} {
    lappend sync_ends "chain $i ends on [$last getName]"
  }
}
verdict scan_chain_ends [expr {![llength $sync_ends]}] \
  [expr {[llength $sync_ends] ? [join $sync_ends "; "] : "no chain ends on a synchronizer's first stage"}]

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: every placement and scan target holds"

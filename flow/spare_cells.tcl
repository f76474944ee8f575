# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Group contents: master, count and the constant on its inputs
# Every input is tied, the flops' clock pins too, so that no spare loads a clock net.
set spare_group {
  INVx1_ASAP7_75t_R    2 low
  INVx2_ASAP7_75t_R    2 low
  INVx2_ASAP7_75t_SL   1 low
  BUFx2_ASAP7_75t_R    2 low
  BUFx4f_ASAP7_75t_R   1 low
  BUFx2_ASAP7_75t_SL   1 low
  NAND2x1_ASAP7_75t_R  3 high
  NAND2x1_ASAP7_75t_SL 1 high
  NOR2x1_ASAP7_75t_R   3 low
  AOI21x1_ASAP7_75t_R  2 low
  OAI21x1_ASAP7_75t_R  2 high
  AOI22x1_ASAP7_75t_R  1 low
  OAI22x1_ASAP7_75t_R  1 high
  XOR2x2_ASAP7_75t_R   1 low
  XNOR2x2_ASAP7_75t_R  1 low
  SDFHx1_ASAP7_75t_R   2 low
}
set spare_ties {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
set spare_tie_loads 20

# Take 26 groups of 3.15 um2, about 1% of the standard-cell area after repair
set spare_group_count 26

# Regions by unit
set spare_regions {
  fetch    {g_engine* u_axi.* u_fifo_main.* u_fifo_inset.* u_fifo_gfx.*}
  pixel    {u_issue.* u_unpack_* u_chroma_* u_rgb2ycc.* u_window.* u_blend.*}
  selector {u_buf_select.* u_cfg.* u_dec0.* u_dec1.* u_status.* u_core_reset.* u_fab_reset.* u_pix_reset.*}
  output   {u_out_fifo.* u_timing.* u_pix_out.*}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Collect each region's cells as centre and area
set region_cells {}
set region_area {}
foreach {region patterns} $spare_regions {
  dict set region_cells $region {}
  dict set region_area $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set name [$inst getName]
  foreach {region patterns} $spare_regions {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      set box [$inst getBBox]
      set area [master_area $master]
      dict lappend region_cells $region [list [$box xCenter] [$box yCenter] $area]
      dict set region_area $region [expr {[dict get $region_area $region] + $area}]
      break
    }
  }
}

# Share the groups out by cell area, largest remainder first, at least one a region
set total_area [tcl::mathop::+ {*}[dict values $region_area]]
set groups_of {}
set given 0
set remainders {}
foreach {region patterns} $spare_regions {
  set exact [expr {$spare_group_count * [dict get $region_area $region] / $total_area}]
  dict set groups_of $region [expr {max(1, int($exact))}]
  incr given [dict get $groups_of $region]
  lappend remainders [list $region [expr {$exact - int($exact)}]]
}
foreach pair [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $spare_group_count} break
  dict incr groups_of [lindex $pair 0]
  incr given
}

# Centre of a set of cells: the cell nearest its area-weighted median
proc weighted_median {cells axis} {
  set total [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]]
  set sum 0.0
  foreach cell [lsort -integer -index $axis $cells] {
    set sum [expr {$sum + [lindex $cell 2]}]
    if {$sum >= $total / 2} {
      return [lindex $cell $axis]
    }
  }
}

proc cells_centre {cells} {
  set mx [weighted_median $cells 0]
  set my [weighted_median $cells 1]
  set best ""
  set best_distance inf
  foreach cell $cells {
    set distance [expr {abs([lindex $cell 0] - $mx) + abs([lindex $cell 1] - $my)}]
    if {$distance < $best_distance} {
      set best [lrange $cell 0 1]
      set best_distance $distance
    }
  }
  return $best
}

# Split a region across its longer side by cell area until each part holds one group
proc group_targets {cells count} {
  if {$count <= 1} {
    return [list [cells_centre $cells]]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $cells]
  set first [expr {$count / 2}]
  set total [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]]
  set share [expr {$total * $first / $count}]
  set sum 0.0
  set split 0
  foreach cell $sorted {
    set sum [expr {$sum + [lindex $cell 2]}]
    incr split
    if {$sum >= $share} break
  }
  concat [group_targets [lrange $sorted 0 [expr {$split - 1}]] $first] \
    [group_targets [lrange $sorted $split end] [expr {$count - $first}]]
}

# Rows and what blocks them: fixed cells, macros with their halos, blockages
# The floorplan cuts the rows out of the macro channels, so no spare lands there.
set row_height 0
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
    [lindex [$row getOrigin] 0] [$row getSpacing]]
}
set blocked {}
proc block_area {x0 y0 x1 y1} {
  global blocked rows_at row_height
  dict for {y segments} $rows_at {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend blocked $y [list $x0 $x1]
    }
  }
}
set halo [dbu $fp_macro_halo]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  block_area [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free sites to a target for a cell of a given width, as x, y and orientation
proc free_site {tx ty width} {
  global rows_at blocked row_height
  set best {}
  set best_cost inf
  set row_distances [lmap y [dict keys $rows_at] {list $y [expr {abs($y + $row_height / 2 - $ty)}]}]
  foreach pair [lsort -integer -index 1 $row_distances] {
    lassign $pair y dy
    if {$dy >= $best_cost} break
    set taken [expr {[dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {}}]
    foreach segment [dict get $rows_at $y] {
      lassign $segment x0 x1 orient origin step
      set start $x0
      foreach interval [concat $taken [list [list $x1 $x1]]] {
        lassign $interval b0 b1
        set end [expr {min($b0, $x1)}]
        set low [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
        set high [expr {$origin + int(floor(double($end - $width - $origin) / $step)) * $step}]
        if {$high >= $low} {
          set want [expr {$tx - $width / 2}]
          set x [expr {$origin + round(double($want - $origin) / $step) * $step}]
          set x [expr {min(max($x, $low), $high)}]
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$cost < $best_cost} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
        set start [expr {max($start, $b1)}]
      }
    }
  }
  return $best
}

# Count the inputs of a group on each constant, and the ties that hold them
set tie_count {}
foreach {constant master_name} $spare_ties {
  set inputs 0
  foreach {cell_name count tie} $spare_group {
    if {$tie ne $constant} continue
    set master [$db findMaster $cell_name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  dict set tie_count $constant [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
}

# Place a spare at the free sites nearest its group's target, locked
proc place_spare {master_name name tx ty} {
  global block db blocked
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  set site [free_site $tx $ty [$master getWidth]]
  if {![llength $site]} {
    error "spare cells: no free site for $name"
  }
  lassign $site x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  dict lappend blocked $y [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

# Insert the groups, ties first, flops and wide cells next
set report [open $flow_dir/reports/spare_cells.txt w]
puts $report [format "%-6s %-9s %9s %9s %6s %9s" group region "x (um)" "y (um)" cells "area um2"]
set group 0
set spare_total_area 0.0
set spare_total_cells 0
set order [lsort -integer -decreasing -index 3 [lmap {cell_name count tie} $spare_group {
  list $cell_name $count $tie [[$db findMaster $cell_name] getWidth]
}]]
foreach {region patterns} $spare_regions {
  set targets [group_targets [dict get $region_cells $region] [dict get $groups_of $region]]
  set region_spares 0
  set region_spare_area 0.0
  foreach target $targets {
    lassign $target tx ty
    set prefix spare_$group
    set tie_nets {}
    set loads {}
    set group_area 0.0
    set group_cells 0
    dict for {constant count} $tie_count {
      for {set k 0} {$k < $count} {incr k} {
        set tie [place_spare [dict get $spare_ties $constant] ${prefix}_tie_${constant}_$k $tx $ty]
        set net [odb::dbNet_create $block ${prefix}_${constant}_$k]
        foreach iterm [$tie getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect $net
          }
        }
        dict lappend tie_nets $constant $net
        dict set loads [$net getName] 0
        set group_area [expr {$group_area + [master_area [$tie getMaster]]}]
        incr group_cells
      }
    }
    set kinds {}
    foreach entry $order {
      lassign $entry cell_name count constant
      set kind [string tolower [regsub {x[0-9].*$} $cell_name ""]]
      for {set k 0} {$k < $count} {incr k} {
        set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$index + 1}]
        set inst [place_spare $cell_name ${prefix}_${kind}_$index $tx $ty]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue

          # Take the tie of this constant with the fewest loads
          set net ""
          foreach candidate [dict get $tie_nets $constant] {
            if {$net eq "" || [dict get $loads [$candidate getName]] < [dict get $loads [$net getName]]} {
              set net $candidate
            }
          }
          $iterm connect $net
          dict incr loads [$net getName]
        }
        set group_area [expr {$group_area + [master_area [$inst getMaster]]}]
        incr group_cells
      }
    }
    puts $report [format "%-6d %-9s %9.2f %9.2f %6d %9.3f" $group $region [microns $tx] [microns $ty] \
      $group_cells $group_area]
    incr region_spares $group_cells
    set region_spare_area [expr {$region_spare_area + $group_area}]
    incr group
  }
  puts [format "spare cells: %-8s %2d groups, %4d cells, %6.2f um2 of spares, for %8.1f um2 of logic" \
    $region [llength $targets] $region_spares $region_spare_area [dict get $region_area $region]]
  incr spare_total_cells $region_spares
  set spare_total_area [expr {$spare_total_area + $region_spare_area}]
}
close $report

# Hold them against repair, legalization and the tree
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
set core [$block getCoreArea]
puts [format "spare cells: %d groups, %d cells, %.2f um2, %.3f%% of the core" $group $spare_total_cells \
  $spare_total_area [expr {100.0 * $spare_total_area / ([microns [$core dx]] * [microns [$core dy]])}]]

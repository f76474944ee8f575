# Density by floorplan region
# Splits the core into the regions of the floorplan's density budget: the west region up to
# the bank row's halo, the north band above the banks, the south band below them, and the
# bank row's own strip (channels and the east margin). For each it gives the area of the
# rows that are left after the macros' halos and the cut channels, the standard-cell area
# whose centre lies in it (taps, fill and decap left out), their ratio, and the cell area of each unit group in it.
# ARGS: stage, output file

source $::env(ROOT)/flow/common.tcl
lassign $::env(ARGS) stage output
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

set record [open $flow_dir/reports/floorplan.txt]
foreach line [split [string trim [read $record]] \n] {
  dict set planned {*}$line
}
close $record
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set macro_height [microns [[[ord::get_db] findMaster $sram_wide] getHeight]]
set row_x0 [dict get $planned bank_row_x0]
set bank_y0 [dict get $planned bank_y]
set bank_y1 [expr {$bank_y0 + $macro_height}]
set west_x1 [expr {$row_x0 - $fp_macro_halo}]
set regions [list \
  west  [list $core_x0 $core_y0 $west_x1 $core_y1] \
  north [list $west_x1 [expr {$bank_y1 + $fp_macro_halo}] $core_x1 $core_y1] \
  south [list $west_x1 $core_y0 $core_x1 [expr {$bank_y0 - $fp_macro_halo}]] \
  banks [list $west_x1 [expr {$bank_y0 - $fp_macro_halo}] $core_x1 [expr {$bank_y1 + $fp_macro_halo}]]]

# Unit groups by instance name, as the budget counts them
set groups {
  control  {u_cfg.* u_buf_select.* u_status.* u_dec0.* u_dec1.*}
  write    {g_engine* u_axi.* u_fifo_main.* u_fifo_inset.* u_fifo_gfx.*}
  pipeline {u_issue.* u_unpack_* u_chroma_* u_rgb2ycc.* u_window.* u_blend.* u_out_fifo.* u_timing.* u_pix_out.*}
}

proc region_of {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return banks
}

proc group_of {name} {
  global groups
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

# Rows left in each region
set row_area {}
foreach {name box} $regions {
  dict set row_area $name 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [microns [$box xMin]]
  set rx1 [microns [$box xMax]]
  set ry0 [microns [$box yMin]]
  set ry1 [microns [$box yMax]]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    set w [expr {min($rx1, $x1) - max($rx0, $x0)}]
    set h [expr {min($ry1, $y1) - max($ry0, $y0)}]
    if {$w > 0 && $h > 0} {
      dict set row_area $name [expr {[dict get $row_area $name] + $w * $h}]
    }
  }
}

# Cells by region and unit group
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]
      || [string match DECAP* [$master getName]]} continue
  set box [$inst getBBox]
  set region [region_of [microns [$box xCenter]] [microns [$box yCenter]]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  foreach key [list "$region total" "$region [group_of [$inst getName]]"] {
    if {![dict exists $cell_area $key]} {
      dict set cell_area $key 0.0
    }
    dict set cell_area $key [expr {[dict get $cell_area $key] + $area}]
  }
}

set out [open $output w]
puts $out "region\tx0\ty0\tx1\ty1\trows_um2\tcells_um2\tdensity\tcontrol_um2\twrite_um2\tpipeline_um2\tother_um2"
set total_rows 0.0
set total_cells 0.0
foreach {name box} $regions {
  set rows [dict get $row_area $name]
  set cells [expr {[dict exists $cell_area "$name total"] ? [dict get $cell_area "$name total"] : 0.0}]
  set total_rows [expr {$total_rows + $rows}]
  set total_cells [expr {$total_cells + $cells}]
  set parts {}
  foreach group {control write pipeline other} {
    lappend parts [format %.1f [expr {[dict exists $cell_area "$name $group"] ? [dict get $cell_area "$name $group"] : 0.0}]]
  }
  set line [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.1f\t%.1f\t%.3f\t%s" $name {*}$box $rows $cells \
    [expr {$rows > 0 ? $cells / $rows : 0.0}] [join $parts \t]]
  puts $out $line
  puts "region density: $line"
}
puts $out [format "all\t\t\t\t\t%.1f\t%.1f\t%.3f" $total_rows $total_cells [expr {$total_cells / $total_rows}]]
close $out
puts [format "region density: %s at %s, %.1f um2 of cells in %.1f um2 of rows, %.1f%%" \
  [file tail $flow_dir] $stage $total_cells $total_rows [expr {100.0 * $total_cells / $total_rows}]]

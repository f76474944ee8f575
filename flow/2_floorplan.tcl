# Floorplan

source $::env(ROOT)/flow/common.tcl

# netlist
read_cell_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints
set block [ord::get_db_block]

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The frozen core, in rows and sites
set row_height 0.27
set site_width 0.054
set core_width [expr {$fp_core_sites * $site_width}]
set core_height [expr {$fp_core_rows * $row_height}]
set core_x0 $fp_core_margin
set core_y0 $fp_core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 + macros %.1f um2 = %.1f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: frozen core %.3f x %.3f um (%d sites by %d rows), die %.3f x %.3f um" \
  $core_width $core_height $fp_core_sites $fp_core_rows \
  [expr {$core_x1 + $fp_core_margin}] [expr {$core_y1 + $fp_core_margin}]]
puts [format "floorplan: starting utilization %.2f%%, planned %.0f%%" \
  [expr {100.0 * $start_utilization}] [expr {100.0 * $fp_utilization}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_x1 + $fp_core_margin}] [expr {$core_y1 + $fp_core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $fp_site
source $platform/openRoad/make_tracks.tcl

# Find the fetch-FIFO banks by instance name
set banks {}
foreach {group prefix} $fp_fifo_groups {
  set members {}
  foreach inst [find_macros_of $sram_wide] {
    if {[string match "$prefix.*" [$inst getName]]} {
      lappend members [$inst getName]
    }
  }
  if {[llength $members] != 4} {
    error "floorplan: expected 4 $sram_wide banks under $prefix, found [llength $members]"
  }
  lappend banks {*}[lsort -dictionary $members]
}

# Lay the banks as six back-to-back pairs in one row below the north band. Each pair
# puts its pin edges outward, so every channel holds the pins of two macros. The macros
# sit on a 2.16 um grid in y, where rows and M4 tracks meet, so their pins are on track.
set macro_master [[ord::get_db] findMaster $sram_wide]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set pair_width [expr {2 * $macro_width}]
set pairs [expr {[llength $banks] / 2}]
set row_x1 [expr {$core_x1 - $fp_fifo_east_margin}]
set row_x0 [expr {$core_x0 + $fp_fifo_west_fraction * $core_width}]
set channel [expr {floor(($row_x1 - $row_x0 - $pairs * $pair_width) / ($pairs - 1) / $site_width) * $site_width}]
if {$channel < $fp_min_channel} {
  set channel [expr {ceil($fp_min_channel / $site_width) * $site_width}]
  set row_x0 [expr {$row_x1 - $pairs * $pair_width - ($pairs - 1) * $channel}]
  puts "floorplan: the bank row starts west of the north-east two thirds to keep $channel um channels"
}
set grid_step 2.16
set bank_y [expr {floor(($core_y1 - $fp_north_band - $macro_height) / $grid_step) * $grid_step}]

# Step the pairs by a whole number of sites and M5 tracks, and start the row where an M5
# track lies just outside both pin edges of a pair. The router drops a V4 via on each pin
# at an M5 track, and a via centred inside the pin edge puts M4 within 0.025 um of the
# macro's M4 supply rails, which start 0.048 um in from the edge.
set dbu [$block getDbUnitsPerMicron]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [lindex $m5_tracks 0]
set track_pitch [expr {[lindex $m5_tracks 1] - $track_origin}]
set site_dbu [expr {round($site_width * $dbu)}]
set step_dbu $site_dbu
while {$step_dbu % $track_pitch} {
  incr step_dbu $site_dbu
}
set step [microns $step_dbu]
set pair_step [expr {floor(($pair_width + $channel) / $step + 1e-6) * $step}]
if {$pair_step - $pair_width < $fp_min_channel} {
  set pair_step [expr {$pair_step + $step}]
}
set channel [expr {$pair_step - $pair_width}]
set first_dbu [expr {int(floor(($row_x1 - $pairs * $pair_width - ($pairs - 1) * $channel) * $dbu / $site_dbu)) * $site_dbu}]
set pair_width_dbu [expr {round($pair_width * $dbu)}]
set best_gap $track_pitch
for {set x_dbu $first_dbu} {$x_dbu > $first_dbu - $step_dbu} {incr x_dbu -$site_dbu} {
  set west_gap [expr {($x_dbu - $track_origin) % $track_pitch}]
  set east_gap [expr {($track_origin - $x_dbu - $pair_width_dbu) % $track_pitch}]
  if {max($west_gap, $east_gap) < $best_gap} {
    set best_gap [expr {max($west_gap, $east_gap)}]
    set row_x0 [microns $x_dbu]
  }
}
puts [format "floorplan: pairs every %.3f um, M5 tracks at most %.3f um outside each pin edge" \
  $pair_step [microns $best_gap]]
puts [format "floorplan: banks from x %.2f to %.2f, y %.2f to %.2f, channels %.2f um" \
  $row_x0 $row_x1 $bank_y [expr {$bank_y + $macro_height}] $channel]

set x $row_x0
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $x $bank_y] -orientation R0 -exact
  place_macro -macro_name $east -location [list [expr {$x + $macro_width}] $bank_y] -orientation MY -exact
  puts [format "floorplan: %s R0 and %s MY at x %.3f" $west $east $x]
  set x [expr {$x + $pair_step}]
}

# Put the output FIFO at the east edge, centred in the band below the banks, pins facing west
set out_macros [find_macros_of $sram_out]
if {[llength $out_macros] != 1} {
  error "floorplan: expected one $sram_out, found [llength $out_macros]"
}
set out_macro [lindex $out_macros 0]
set out_master [$out_macro getMaster]
set out_width [microns [$out_master getWidth]]
set out_height [microns [$out_master getHeight]]
set band_top [expr {$bank_y - $fp_macro_halo}]
set out_y [expr {floor(($core_y0 + ($band_top - $core_y0 - $out_height) / 2) / $grid_step) * $grid_step}]
set out_x [expr {$core_x1 - $out_width}]
place_macro -macro_name [$out_macro getName] -location [list $out_x $out_y] -orientation R0 -exact
puts [format "floorplan: %s R0 at %.3f %.3f" [$out_macro getName] $out_x $out_y]

foreach inst [concat [lmap name $banks {$block findInst $name}] [list $out_macro]] {
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and fill the channels, which stay for routing only
set halo_x [expr {max($fp_macro_halo, $channel / 2.0 + $site_width)}]
tapcell \
  -distance $fp_tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $fp_macro_halo

# Pin regions
set bank_x1 [expr {$x - $channel}]
set west_third [expr {$core_x0 + $core_width / 3.0}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $row_x0 $bank_x1] \
  -pin_names [get_ports m_axi_*]
set_io_pin_constraint -region [format "top:%.2f-%.2f" 4.0 [expr {$row_x0 - 4.0}]] \
  -pin_names [concat [get_ports s_axis_cfg_*] [get_ports m_axis_stat_*]]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_y0 + 2.0}] [expr {$out_y + $out_height}]] \
  -pin_names [get_ports pix_*]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {($core_y0 + $core_y1) / 2}] [expr {$core_y1 - 2.0}]] \
  -pin_names [get_ports dec0_*]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$core_y0 + 2.0}] [expr {($core_y0 + $core_y1) / 2}]] \
  -pin_names [get_ports dec1_*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 12.0 $west_third] \
  -pin_names [concat [get_ports {scan_en test_mode rst_core_n rst_fab_n rst_pix_n}] \
    [get_ports scan_in*] [get_ports scan_out*]]

# Place the clock pins by hand
set die_x1 [expr {$core_x1 + $fp_core_margin}]
set die_y1 [expr {$core_y1 + $fp_core_margin}]
place_pin -pin_name clk_core -layer $fp_pin_layer_ver -location [list 6.0 0.0] -force_to_die_boundary
place_pin -pin_name clk_fab -layer $fp_pin_layer_ver \
  -location [list [expr {$row_x0 - 2.0}] $die_y1] -force_to_die_boundary
place_pin -pin_name clk_pix -layer $fp_pin_layer_hor \
  -location [list $die_x1 [expr {$out_y + $out_height + 2.0}]] -force_to_die_boundary

if {![info exists fp_pin_order_file]} {
  place_pins -hor_layers $fp_pin_layer_hor -ver_layers $fp_pin_layer_ver -corner_avoidance 2.0
} else {
  # Place each pin of a region at the fraction of its region where the released floorplan
  # has it, on the nearest track of its layer that keeps the released order and the
  # pin placer's spacing of 0.096 um
  set order [open $root/$fp_pin_order_file]
  set fractions {}
  foreach line [split [read $order] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] name group fraction
    dict set fractions $name [list $group $fraction]
  }
  close $order
  set out_top [expr {$out_y + $out_height}]
  set die_x1_dbu [dbu [expr {$core_x1 + $fp_core_margin}]]
  set die_y1_dbu [dbu [expr {$core_y1 + $fp_core_margin}]]
  set placed 0
  foreach {group edge low high patterns} [io_pin_regions $core_x0 $core_y0 $core_x1 $core_y1 $row_x0 $bank_x1 $out_top] {
    set layer [expr {$edge in {top bottom} ? $fp_pin_layer_ver : $fp_pin_layer_hor}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [lsort -integer [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set spacing [expr {int(ceil(96.0 / $pitch))}]
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {![dict exists $fractions $name] || [lindex [dict get $fractions $name] 0] ne $group} {
          error "floorplan: $name is not in group $group of $fp_pin_order_file"
        }
        lappend ports [list $name [lindex [dict get $fractions $name] 1]]
      }
    }
    # Nearest track of each pin's place, then at least the spacing after the pin before it,
    # then, from the last pin back, at most the region's last track and the spacing
    # before the pin after it
    set ports [lsort -real -index 1 $ports]
    set indices {}
    set previous -1000
    foreach port $ports {
      set target [dbu [expr {$low + [lindex $port 1] * ($high - $low)}]]
      set index [lsearch -bisect -integer $tracks $target]
      if {$index < 0} {
        set index 0
      } elseif {$index + 1 < [llength $tracks]
          && [lindex $tracks [expr {$index + 1}]] - $target < $target - [lindex $tracks $index]} {
        incr index
      }
      set previous [expr {max($index, $previous + $spacing)}]
      lappend indices $previous
    }
    set next [expr {[lsearch -bisect -integer $tracks [dbu $high]] + $spacing}]
    for {set i [expr {[llength $indices] - 1}]} {$i >= 0} {incr i -1} {
      set next [expr {min([lindex $indices $i], $next - $spacing)}]
      lset indices $i $next
    }
    if {[lindex $tracks [lindex $indices 0]] < [dbu $low]} {
      error "floorplan: the $group pins do not fit between $low and $high um"
    }
    foreach port $ports index $indices {
      set position [lindex $tracks $index]
      switch $edge {
        top    {set location [list [microns $position] [microns $die_y1_dbu]]}
        bottom {set location [list [microns $position] 0.0]}
        left   {set location [list 0.0 [microns $position]]}
        right  {set location [list [microns $die_x1_dbu] [microns $position]]}
      }
      place_pin -pin_name [lindex $port 0] -layer $layer -location $location -force_to_die_boundary
      incr placed
    }
  }
  puts "floorplan: $placed pins placed in the released order from $fp_pin_order_file"
}

# Record the derivation for the placement check
file mkdir $flow_dir/reports
set record [open $flow_dir/reports/floorplan.txt w]
foreach {key value} [list cell_area $cell_area macro_area $macro_area core_width $core_width \
    core_height $core_height bank_row_x0 $row_x0 bank_row_x1 $bank_x1 bank_y $bank_y channel $channel \
    start_utilization $start_utilization] {
  puts $record [format "%s %.4f" $key $value]
}
close $record

save_stage 2_floorplan

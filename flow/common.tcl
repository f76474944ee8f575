# Layout session setup

set root $::env(ROOT)
set flow_dir $::env(FLOW)
source $root/flow/settings.tcl

# Cells that placement and repair may not pick. Plain flops and latches stay out once
# the scan swap has run, and the smallest sizes crowd the pins.
set layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*
}

proc read_cell_views {} {
  global tech_lef lef_dir vt_flavours vt_lef_tag sram_wide sram_out
  read_lef $tech_lef
  foreach vt $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_1x_220121a.lef
  }
  read_lef $lef_dir/$sram_wide.lef
  read_lef $lef_dir/$sram_out.lef
}

proc read_timing_views {} {
  global lib_dir vt_flavours synth_corner sram_wide sram_out
  foreach vt $vt_flavours {
    foreach kind {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${synth_corner}_nldm_2*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${synth_corner}_nldm_2*.lib]
  }
  read_liberty $lib_dir/$sram_wide.lib
  read_liberty $lib_dir/$sram_out.lib
}

# Note every query of the constraints that finds nothing, so that the flow can stop on it
set unmatched_queries {}
proc read_constraints {} {
  global root platform layout_dont_use
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $root/constraints/func.sdc
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  source $platform/setRC.tcl
  set_dont_use $layout_dont_use
}

proc open_stage {name} {
  global flow_dir
  puts "== opening $name"
  read_db $flow_dir/$name.odb
  read_timing_views
  read_constraints
}

proc save_stage {name} {
  global flow_dir
  puts "== saving $name"
  write_db $flow_dir/$name.odb
}

proc find_macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Pin regions of the floorplan, as the floorplan stage constrains them: for each group of
# ports its edge, first and last coordinate along the edge in um, and port patterns. The
# derivative places its pins in these regions in the released order (flow/pin_order.tsv).
proc io_pin_regions {core_x0 core_y0 core_x1 core_y1 row_x0 bank_x1 out_top} {
  set west_third [expr {$core_x0 + ($core_x1 - $core_x0) / 3.0}]
  set middle [expr {($core_y0 + $core_y1) / 2}]
  list \
    axi top $row_x0 $bank_x1 {m_axi_*} \
    stream top 4.0 [expr {$row_x0 - 4.0}] {s_axis_cfg_* m_axis_stat_*} \
    pix right [expr {$core_y0 + 2.0}] $out_top {pix_*} \
    dec0 left $middle [expr {$core_y1 - 2.0}] {dec0_*} \
    dec1 left [expr {$core_y0 + 2.0}] $middle {dec1_*} \
    test bottom 12.0 $west_third {scan_en test_mode rst_core_n rst_fab_n rst_pix_n scan_in* scan_out*}
}

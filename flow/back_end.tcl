# Back-end session setup

source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/tools/back_end.tcl

# corners and modes
set corner_names {ss SS ff FF}
set mode_files {func constraints/func.sdc shift constraints/shift.sdc}
set rc_rules $platform/rcx_patterns.rules

# Name the library dates exactly, because SIMPLE_RVT_FF ships in two dates whose
# XOR and XNOR cells differ.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc corner_libraries {corner} {
  global lib_dir vt_flavours library_dates sram_wide sram_out
  set libs {}
  foreach vt $vt_flavours {
    dict for {kind date} $library_dates {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib*]
    }
  }
  lappend libs $lib_dir/$sram_wide.lib $lib_dir/$sram_out.lib
  return $libs
}

# Open a stage with one scene for each mode and corner, or only those given.
# The SDC sees ::clock_tree_built, so clocks are propagated behind the tree.
proc open_scenes {stage tree_built {modes {func shift}} {corners {ss ff}}} {
  global flow_dir root platform corner_names mode_files layout_dont_use
  puts "== opening $stage for [join $modes ,] at [join $corners ,]"
  read_db $flow_dir/$stage.odb
  set read {}
  foreach corner $corners {
    foreach lib [corner_libraries [dict get $corner_names $corner]] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
  set ::clock_tree_built $tree_built
  foreach mode $modes {
    read_sdc -mode $mode $root/[dict get $mode_files $mode]
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [corner_libraries [dict get $corner_names $corner]]
    }
  }
  set_scene [lindex $modes 0]_[lindex $corners 0]
  source $platform/setRC.tcl
  set_dont_use $layout_dont_use

  # The platform estimates clock wires near M2's resistance, which overstates the
  # tree's delay by about half, so they are estimated on M5.
  set_wire_rc -clock -layer M5
}

# Read the constraints of every mode again once the tree stands, so that the port
# budgets take their reference pins from it.
proc reread_constraints {modes} {
  global root mode_files
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode $root/[dict get $mode_files $mode]
  }
}

# skew schedule
# The grade's schedule file lists one dict a group: name, pins (patterns of clock
# pins), offset_ps against the mean clk_core register arrival at SS, and reason.
proc read_skew_schedule {} {
  global root skew_schedule_file
  source $root/$skew_schedule_file
  set schedule {}
  foreach group $clk_core_skew_groups {
    foreach key {name pins offset_ps reason} {
      if {![dict exists $group $key] || [string trim [dict get $group $key]] eq ""} {
        error "skew schedule: a group gives no $key: $group"
      }
    }
    if {![string is double -strict [dict get $group offset_ps]]} {
      error "skew schedule: [dict get $group name] has no offset in ps"
    }
    dict set schedule [dict get $group name] [dict create offset [dict get $group offset_ps] \
      pins [dict get $group pins] reason [dict get $group reason]]
  }
  puts "skew schedule: [dict size $schedule] groups"
  return $schedule
}

proc skew_group_pins {group} {
  set pins {}
  foreach pattern [dict get $group pins] {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  return [lsort -unique $pins]
}

# clock arrivals
# Late arrivals of the rising edge at a clock pin, by clock, in ps, for one scene.
proc clock_arrivals {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      dict set found $clock $late
    }
  }
  return $found
}

proc clock_arrival {pin scene} {
  set found [clock_arrivals $pin $scene]
  if {![dict size $found]} {
    return ""
  }
  lindex [dict values $found] 0
}

# Clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
    }
  }
  return $pins
}

# Register clock pins of a clock, without macros, clock gates and the pins given.
proc register_clock_pins {clock {skip {}}} {
  set block [ord::get_db_block]
  set skipped [lmap pin $skip {get_full_name $pin}]
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {[get_full_name $pin] in $skipped} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [llength $pins] pins in $scene"
  }
  expr {$sum / $count}
}

# Offsets of every scheduled pin from the mean arrival of the clk_core registers
# outside all groups, as {group {pin offset ...}} and the mean, for one scene.
proc skew_group_offsets {schedule scene} {
  set scheduled {}
  dict for {name group} $schedule {
    set pins [skew_group_pins $group]
    if {![llength $pins]} {
      error "skew group $name matches no pin"
    }
    dict set scheduled $name $pins
  }
  set members [concat {*}[dict values $scheduled]]
  set mean [mean_arrival [register_clock_pins clk_core $members] $scene]
  set offsets {}
  dict for {name pins} $scheduled {
    foreach pin $pins {
      dict lappend offsets $name [get_full_name $pin] [expr {[clock_arrival $pin $scene] - $mean}]
    }
  }
  return [list $offsets $mean]
}

# clock trunk
# Nets from a clock port that feed only buffers and clock gates, through single
# buffers, up to and including the first branch.
proc clock_trunk_nets {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set trunk {}
  while {$net ne "NULL"} {
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} {
        lappend loads [$it getInst]
      }
    }
    foreach inst $loads {
      set cell [get_cells [$inst getName]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_clock_gate]} {
        return $trunk
      }
    }
    lappend trunk $net
    if {[llength $loads] != 1 || ![get_property [get_cells [[lindex $loads 0] getName]] is_buffer]} {
      return $trunk
    }
    set net "NULL"
    foreach it [[lindex $loads 0] getITerms] {
      if {[$it isOutputSignal]} {
        set net [$it getNet]
      }
    }
  }
  return $trunk
}

# Extract the routed wires and time them
proc extract_for_timing {spef} {
  global rc_rules extract_options
  extract_parasitics -ext_model_file $rc_rules {*}$extract_options
  write_spef $spef
  read_spef $spef
}

# reports
proc report_scenes {title} {
  puts "== $title"
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    puts [format "%-10s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

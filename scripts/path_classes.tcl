# Path classes of the clk_core skew schedule

source $::env(ROOT)/flow/back_end.tcl
lassign $::env(ARGS) stage corner rows_file
set delay [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $delay]
set modes {func shift}

# Open one corner only
# With both corners in one session the port budgets of the constraints take their
# reference pins from both, which gave the clk_fab input path from m_axi_arready +32.8 ps
# at func_ss against +29.2 ps in a session of SS alone.
set routed [expr {$stage eq "12_final"}]
open_scenes $stage $routed $modes [list $corner]
set faults 0
set rows {}
proc fault {text} {
  global faults
  incr faults
  puts "FAULT $text"
}

# Time the extracted layout with this corner's own parasitics, or a placed one on
# estimated wires with ideal clocks
if {$routed} {
  set spef $flow_dir/final/${top}_$corner.spef
  if {![file exists $spef]} {
    error "path classes: no parasitics for $corner, $spef is missing"
  }
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $spef
  }

  # Check that the parasitics reach the nets
  # A few unloaded outputs (adder carries, unused read-data bits) carry no wire, so
  # only a share above 1% of the nets counts as a corner that cannot be timed. The spare
  # cells' outputs are open by design and are left out of the count.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $annotation -> listed]} {
    error "path classes: no annotation count from report_parasitic_annotation"
  }
  set unannotated 0
  set spares 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> pin]} continue
    if {[string match spare_* $pin]} {
      incr spares
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $spares != $listed} {
    error "path classes: $listed unannotated drivers counted, [expr {$unannotated + $spares}] listed"
  }
  puts "path classes: $spares spare outputs without wires left out"
  set net_count [llength [[ord::get_db_block] getNets]]
  puts "path classes: $spef, $unannotated of $net_count drivers without parasitics"
  if {$unannotated > 0.01 * $net_count} {
    fault "$corner: $unannotated drivers without parasitics from $spef"
  }
} else {
  estimate_parasitics -placement
  puts "path classes: $stage on placement estimates with ideal clocks"
}
foreach mode $modes {
  set worst [worst_slack -$delay -scene ${mode}_$corner]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fault "${mode}_$corner: no $check slack ($worst)"
  }
}

# Find the register files by master and their pins by direction and name
proc macro_pins {master filter pattern} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] \
    -filter $filter] {
    if {[string match $pattern [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set bank_read [macro_pins $sram_wide "direction == input && is_clock == 0" r*]
set bank_data [macro_pins $sram_wide "direction == output" rdata*]
set bank_write [macro_pins $sram_wide "direction == input && is_clock == 0" w*]
set out_write [macro_pins $sram_out "direction == input && is_clock == 0" w*]

# Find the scan inputs of the registers
set scan_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_inputs $pin
  }
}

# Find the enables of the clock gates, macro gates apart
set macro_gate_enables {}
set register_gate_enables {}
foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set macro_loads [get_pins -quiet -of_objects $gated -filter "is_clock == 1 && direction == input"]
  set to_macro 0
  foreach load $macro_loads {
    if {[get_property [get_cells -of_objects $load] ref_name] in [list $sram_wide $sram_out]} {
      set to_macro 1
    }
  }
  if {$to_macro} {
    lappend macro_gate_enables $enable
  } else {
    lappend register_gate_enables $enable
  }
}
puts "path classes: [llength $macro_gate_enables] macro gates, [llength $register_gate_enables] register gates"

proc register_pin {cell name} {
  get_pins -of_objects $cell -filter "lib_pin_name == $name"
}

# Find the read-advance loop
# The read pointers of u_issue seed it. A register of u_issue belongs to the loop when
# a read pointer reaches it within one cycle and it reaches a read pointer within one.
set seeds [get_cells -quiet -filter "is_sequential == 1" u_issue.*rd_ptr*]
set loop {}
if {[llength $seeds]} {
  set seed_clocks [lmap cell $seeds {register_pin $cell CLK}]
  set seed_data [lmap cell $seeds {register_pin $cell D}]
  set issue_data [lmap cell [get_cells -quiet -filter "is_sequential == 1" u_issue.*] {
    register_pin $cell D
  }]
  foreach end [find_timing_paths -from $seed_clocks -to $issue_data -path_delay max -scenes func_$corner \
    -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $end endpoint]]
    if {[llength [find_timing_paths -from [register_pin $cell CLK] -to $seed_data -path_delay max \
      -scenes func_$corner -group_path_count 1]]} {
      lappend loop $cell
    }
  }
}
set loop_names {}
foreach cell $loop {
  regsub {\[.*|\$.*} [get_full_name $cell] {} name
  dict incr loop_names $name
}
puts "path classes: read-advance loop of [llength $loop] registers: $loop_names"

# Find the data pins of the registers of a unit
proc unit_data_pins {unit} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match $unit.* [get_full_name $pin]] && [get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Define the classes as options of the path search
# The last three end in the pixel units that limit the clk_core period.
set classes [dict create \
  read_request [list -to $bank_read] \
  read_data [list -through $bank_data] \
  read_advance [list -from [lmap cell $loop {register_pin $cell CLK}] \
    -to [lmap cell $loop {register_pin $cell D}]] \
  output_write [list -to $out_write] \
  macro_gate [list -to $macro_gate_enables] \
  register_gate [list -to $register_gate_enables] \
  fabric_write [list -to $bank_write] \
  scan_shift [list -to $scan_inputs] \
  blend [list -to [unit_data_pins u_blend]] \
  window [list -to [unit_data_pins u_window]] \
  colour_convert [list -to [unit_data_pins u_rgb2ycc]]]
set clock_groups {func clk_core shift scan_clk}

# Find the worst path of each class in each mode
proc pin_name {pin} {
  expr {$pin eq "" ? "-" : [get_full_name $pin]}
}

foreach mode $modes {
  set scene ${mode}_$corner
  dict for {class options} $classes {
    set empty 0
    foreach {option pins} $options {
      if {![llength $pins]} {
        set empty 1
      }
    }
    set ends {}
    if {!$empty} {
      set ends [find_timing_paths {*}$options -path_delay $delay -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    }
    if {![llength $ends]} {
      fault "$class in $scene matches no path"
      lappend rows [list $class $mode $corner $check none 0 - -]
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set from [pin_name [get_property $worst startpoint]]
    set to [pin_name [get_property $worst endpoint]]
    lappend rows [list $class $mode $corner $check [format %+.1f $slack] [llength $ends] $from $to]
    puts [format "path classes: %-13s %-12s %s %+7.1f ps over %5d endpoints, %s to %s" \
      $class $scene $check $slack [llength $ends] $from $to]
  }

  # Give the worst path of the clock for comparison
  set group [dict get $clock_groups $mode]
  set ends [find_timing_paths -path_group $group -path_delay $delay -scenes $scene -group_path_count 1]
  if {![llength $ends]} {
    fault "$scene has no $check path in group $group"
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set from [pin_name [get_property $worst startpoint]]
  set to [pin_name [get_property $worst endpoint]]
  lappend rows [list all_$group $mode $corner $check [format %+.1f $slack] - $from $to]
  puts [format "path classes: %-13s %-12s %s %+7.1f ps, %s to %s" all_$group $scene $check $slack $from $to]
}

# Measure the register files' clk_core pins against the mean register arrival
# The mean leaves out scheduled pins, as the skew schedule counts it. Before the tree
# the clocks are ideal, so there is nothing to measure.
if {!$routed} {
  puts "path classes: clock arrivals are not measured before the clock tree"
  set macro_count -1
} else {
  set members {}
  dict for {name group} [read_skew_schedule] {
    lappend members {*}[skew_group_pins $group]
  }
  set mean [mean_arrival [register_clock_pins clk_core $members] func_$corner]
  puts [format "path classes: clk_core mean register arrival %.1f ps at %s" $mean $corner]
  lappend rows [list clk_core_mean func $corner arrival [format %.1f $mean] - - -]
  set macro_count 0
  foreach pin [macro_clock_pins] {
    set arrivals [clock_arrivals $pin func_$corner]
    if {![dict exists $arrivals clk_core]} continue
    incr macro_count
    set arrival [dict get $arrivals clk_core]
    set offset [expr {$arrival - $mean}]
    lappend rows [list macro_clock func $corner offset [format %+.1f $offset] - - [get_full_name $pin]]
    puts [format "path classes: %-44s %.1f ps, %+.1f ps from the mean" [get_full_name $pin] $arrival $offset]
  }
}
if {$macro_count == 0} {
  fault "func_$corner: no register file clock pin has a clk_core arrival"
}

# Write the results
set out [open $rows_file.tmp w]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
file rename -force $rows_file.tmp $rows_file
puts "path classes: [llength $rows] rows at $corner, $faults faults"
exit [expr {$faults > 0}]

# Timing view of one corner

source $::env(ROOT)/flow/back_end.tcl
set corner $::env(VIEW_CORNER)
set final_dir $flow_dir/final

# Drop the port drivers from the constraints
# The model would count the clock port's driver into every arc, which hides hold at
# the level above.
file mkdir $flow_dir/reports
set view_sdc $flow_dir/reports/views_$corner.sdc
set source [open $root/constraints/func.sdc]
set sdc [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} [string trimleft $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc

# Time the layout at this corner alone
puts "== opening 12_final at $corner"
read_db $flow_dir/12_final.odb
foreach lib [corner_libraries [dict get $corner_names $corner]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $final_dir/${top}_$corner.spef
report_scenes "timing view at $corner"

write_timing_model -library_name ${top}_$corner -cell_name $top $final_dir/${top}_$corner.lib

# Slack of the paths through the spares of the fix

source $::env(ROOT)/flow/back_end.tcl
lassign $::env(ARGS) corner out
open_scenes 12_final 1 {func shift} [list $corner]
extract_for_timing reports/new_paths_$corner.spef

# Read the spares that the fix uses
set spares {}
set listing [open reports/spares_used.tsv]
gets $listing
while {[gets $listing line] >= 0} {
  lappend spares [lindex [split $line \t] 0]
}
close $listing

# Take the worst setup or hold path through each spare in each mode
set kind [expr {$corner eq "ss" ? "max" : "min"}]
set rows [open $out w]
foreach mode {func shift} {
  set scene ${mode}_$corner
  foreach spare $spares {
    set pins [lsearch -all -inline -not [lmap pin [get_pins -quiet $spare/*] {get_full_name $pin}] */CLK]
    set path [lindex [find_timing_paths -path_delay $kind -through [get_pins $pins] -scene $scene \
      -sort_by_slack -group_path_count 1] 0]
    if {![llength $path]} {
      puts $rows [format "%s\t%s\t%s\t-\tno path" $scene $kind $spare]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $rows [format "%s\t%s\t%s\t%.1f\t%s to %s" $scene $kind $spare [get_property $path slack] $start $end]
  }
}
close $rows
puts "new paths: [llength $spares] spares at $corner, in $out"

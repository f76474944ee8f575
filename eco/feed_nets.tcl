# Feed-net arrivals on a routed layout

source $::env(ROOT)/flow/back_end.tcl
lassign $::env(ARGS) stage rows out
open_scenes $stage 1 {func} {ss}
extract_for_timing reports/feed_nets_$stage.spef
set block [ord::get_db_block]

# Take the mean clock arrival at each feed net's loads, its feed buffers and gates aside
set listing [open $rows]
set out_file [open $out w]
while {[gets $listing line] >= 0} {
  set name [string range [lindex [split $line \t] 0] [string length feed_nets/] end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "feed nets: $name is not in the layout"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match macro_feed* [$inst getName]]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$iterm getName /]]
    }
  }
  if {![llength $pins]} {
    error "feed nets: $name has no load but its feed buffers"
  }
  puts $out_file [format "%s\t%.2f" $name [mean_arrival $pins func_ss]]
}
close $listing
close $out_file
puts "feed nets: arrivals of [llength [split [string trim [read [open $out]]] \n]] feed nets on $stage"

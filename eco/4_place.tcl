# ECO placement of the new cells

source $::env(ROOT)/flow/common.tcl
set eco_dir $flow_dir/eco
read_db $eco_dir/3_scan_clock.odb
set block [ord::get_db_block]

set added {}
set changes [open $eco_dir/changes.tsv]
while {[gets $changes line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind eq "added"} {
    dict set added $name 1
  }
}
close $changes

# Take out the fillers, which the frozen layout's final stage laid
remove_fillers

# Lock every start cell where it stands, so that legalization moves only the new ones
set start_places {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set start_places $inst [$inst getLocation]
  }
}
puts "eco: [dict size $start_places] start cells locked"

detailed_placement
check_placement

# Free the start cells again and check that none has moved
set moved 0
dict for {inst place} $start_places {
  if {[$inst getLocation] ne $place} {
    puts "eco: [$inst getName] moved from $place to [$inst getLocation]"
    incr moved
  }
  $inst setPlacementStatus PLACED
}
if {$moved} {
  error "eco: $moved start cells moved in legalization"
}

# Report how far each new cell went from its first place
write_db $eco_dir/4_place.odb

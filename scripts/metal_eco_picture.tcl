# Metal ECO picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set spares_file $::env(PICTURE_SPARES)
set nets_file $::env(PICTURE_NETS)
set image $::env(PICTURE_PNG)
set zoom_image [expr {[info exists ::env(PICTURE_ZOOM_PNG)] ? $::env(PICTURE_ZOOM_PNG) : ""}]
set title [expr {[info exists ::env(PICTURE_TITLE)] ? $::env(PICTURE_TITLE) : [file tail $def_file]}]

# The script runs inside the GUI, where exit does not pass a status back, so every
# failure is raised as a Tcl error and the tool then exits with status 1.
proc fail {message} {
  error "metal eco picture: $message"
}

# check the layout and both reports before reading anything
foreach file [list $def_file $spares_file $nets_file] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  if {[file size $file] == 0} {
    fail "$file is empty"
  }
}

# read the spares used, one row after the header
set header "instance\tmaster\tgroup\tfunction\tdistance_um"
set stream [open $spares_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[lindex $lines 0] ne $header} {
  fail "$spares_file does not begin with the header '[string map {\t " "} $header]'"
}
set spares {}
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    fail "$spares_file line $line_number has [llength $fields] fields instead of 5"
  }
  lappend spares $fields
}
if {[llength $spares] == 0} {
  fail "$spares_file lists no spare"
}

# read the rerouted nets, one name a line
set stream [open $nets_file]
set touched_nets {}
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name ne "" && $name ni $touched_nets} {
    lappend touched_nets $name
  }
}
close $stream
if {[llength $touched_nets] == 0} {
  fail "$nets_file lists no net"
}

# read the kit's views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find every reported spare in the layout, with its master and group
set errors {}
set used_box {}
foreach spare $spares {
  lassign $spare name master group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend errors "spare $name is not in the layout"
    continue
  }
  set layout_master [[$inst getMaster] getName]
  if {$layout_master ne $master} {
    lappend errors "spare $name is a $layout_master in the layout, not a $master"
  }
  if {![regexp {^spare_([0-9]+)_} $name -> name_group] || $name_group ne $group} {
    lappend errors "spare $name is listed in group '$group'"
  }
  set box [$inst getBBox]
  lappend used_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set used_group($group) 1
}

# find every rerouted net, with its wires
set net_boxes {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend errors "net $name is not in the layout"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend errors "net $name has no wires in the layout"
    continue
  }
  set box [$net getTermBBox]
  lappend net_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $errors] > 0} {
  foreach message $errors {
    puts stderr "metal eco picture: $message"
  }
  fail "the reports do not match $def_file"
}

# bound each spare group by its cells, the ties included
array set group_box {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists group_box($group)]} {
    lassign $group_box($group) x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set group_box($group) $corners
}
set groups [lsort -integer [array names group_box]]
if {[llength $groups] == 0} {
  fail "$def_file holds no spare cells"
}
puts "metal eco picture: [llength $groups] spare groups, [llength $spares] spares used,\
  [llength $touched_nets] nets rerouted"

# outline each group with rulers, drawn highlighted as lines without their length
# A group with a spare used is numbered in the colour of the spares used.
set used_colour "#c64125"
set net_colour "#00c080"
set margin [expr {0.3 * $dbu}]
foreach group $groups {
  lassign $group_box($group) x0 y0 x1 y1
  set x0 [expr {($x0 - $margin) / double($dbu)}]
  set y0 [expr {($y0 - $margin) / double($dbu)}]
  set x1 [expr {($x1 + $margin) / double($dbu)}]
  set y1 [expr {($y1 + $margin) / double($dbu)}]
  gui::add_ruler $x0 $y0 $x1 $y0 "" group_${group}_bottom 1
  gui::add_ruler $x1 $y0 $x1 $y1 "" group_${group}_right 1
  gui::add_ruler $x1 $y1 $x0 $y1 "" group_${group}_top 1
  gui::add_ruler $x0 $y1 $x0 $y0 "" group_${group}_left 1
  set colour [expr {[info exists used_group($group)] ? $used_colour : "yellow"}]
  gui::add_label [expr {($x0 + $x1) / 2}] $y1 $group "bottom center" $colour 11
}
select -type Ruler -name group_* -highlight 1

# fill the spares used and draw the rerouted wires
# Each highlight group is drawn translucent, so an object goes into several groups of
# one hue to come out strong: magenta, red and orange give red, green and cyan give mint.
foreach spare $spares {
  foreach highlight {3 4 8} {
    gui::highlight_inst [lindex $spare 0] $highlight
  }
}
foreach name $touched_nets {
  foreach highlight {0 2} {
    gui::highlight_net $name $highlight
  }
}

# show cells and macros, and of the wires only the highlighted ones
set options {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
foreach control {Rulers "Instances/Physical/Fill cell" Misc/Instances/Names Misc/Instances/Pins \
  Misc/Instances/Blockages} {
  lappend options -display_option [list $control false]
}

# draw the whole block with a band above it for the title and key
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set band [expr {($die_x1 - $die_x0) * 0.04}]
set key_y [expr {$die_y1 + $band / 2}]
gui::add_label [expr {$die_x0 + $band / 4}] $key_y $title "left center" white 13
gui::add_label [expr {$die_x0 + ($die_x1 - $die_x0) * 0.43}] $key_y "spare groups" "left center" yellow 13
set used_groups [lsort -integer [array names used_group]]
set group_word [expr {[llength $used_groups] > 1 ? "groups" : "group"}]
set used_text "[llength $spares] spares used in $group_word [join $used_groups {, }]"
gui::add_label [expr {$die_x0 + ($die_x1 - $die_x0) * 0.57}] $key_y $used_text "left center" $used_colour 13
gui::add_label [expr {$die_x0 + ($die_x1 - $die_x0) * 0.77}] $key_y "[llength $touched_nets] nets rerouted" \
  "left center" $net_colour 13
save_image {*}$options -area [list $die_x0 $die_y0 $die_x1 [expr {$die_y1 + $band}]] -width 1600 $image
if {![file isfile $image]} {
  fail "$image was not written"
}
puts "metal eco picture: $image"

# draw the spares used and the pins of their nets, at least 16 um by 8 um
if {$zoom_image ne ""} {
  set zoom_x0 1e12
  set zoom_y0 1e12
  set zoom_x1 -1e12
  set zoom_y1 -1e12
  foreach box [concat $used_box $net_boxes] {
    lassign $box x0 y0 x1 y1
    set zoom_x0 [expr {min($zoom_x0, $x0 / double($dbu))}]
    set zoom_y0 [expr {min($zoom_y0, $y0 / double($dbu))}]
    set zoom_x1 [expr {max($zoom_x1, $x1 / double($dbu))}]
    set zoom_y1 [expr {max($zoom_y1, $y1 / double($dbu))}]
  }
  set centre_x [expr {($zoom_x0 + $zoom_x1) / 2}]
  set centre_y [expr {($zoom_y0 + $zoom_y1) / 2}]
  set width [expr {max(16.0, $zoom_x1 - $zoom_x0 + 4.0, 2 * ($zoom_y1 - $zoom_y0 + 4.0))}]
  set zoom_area [list [expr {$centre_x - $width / 2}] [expr {$centre_y - $width / 4}] \
    [expr {$centre_x + $width / 2}] [expr {$centre_y + $width / 4}]]
  save_image {*}$options -area $zoom_area -width 1600 $zoom_image
  if {![file isfile $zoom_image]} {
    fail "$zoom_image was not written"
  }
  puts "metal eco picture: $zoom_image"
}

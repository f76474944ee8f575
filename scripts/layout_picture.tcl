# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

# read the kit's views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file

# hide the wires above M4 and the supply nets, so that cells and macros show
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# draw the whole block, or the window given in um
set window [expr {[info exists ::env(PICTURE_AREA)] ? $::env(PICTURE_AREA) : ""}]
if {$window eq ""} {
  save_image {*}$options -width 800 $image
} else {
  save_image {*}$options -area $window -width 800 $image
}
puts "picture: $image"

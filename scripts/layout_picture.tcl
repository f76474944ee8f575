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

# draw the whole block, or the window given in um
set window [expr {[info exists ::env(PICTURE_AREA)] ? $::env(PICTURE_AREA) : ""}]
if {$window eq ""} {
  save_image -width 800 $image
} else {
  save_image -area $window -width 800 $image
}
puts "picture: $image"

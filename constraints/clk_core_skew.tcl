# clk_core skew groups

# The clock tree stage reads one entry a group: its name, the register clock pins or
# macro clock pins it holds, its offset in ps against the mean clk_core sink arrival at
# SS (late positive), and the reason.
#
#   {name fifo_read_late pins {u_fifo_main.*/rclk ...} offset_ps 60 reason "..."}
#
# No group is scheduled. On the routed layout the paths beside the banks keep hundreds of
# ps of setup slack at SS, the read-advance loop cannot take an offset, and the worst
# clk_core path runs from unpack into the colour converter, which no offset serves.
set clk_core_skew_groups {}

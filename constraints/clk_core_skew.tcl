# clk_core skew groups

# The clock tree stage reads one entry a group: its name, the register clock pins or
# macro clock pins it holds, its offset in ps against the mean clk_core sink arrival at
# SS (late positive), and the reason.
#
#   {name fifo_read_late pins {u_fifo_main.*/rclk ...} offset_ps 60 reason "..."}
#
# No group is scheduled. In the path-class step of the whole sign-off run at commit 9624f9d,
# the classes beside the banks keep setup slack at SS of +575.3 ps (read address and enable),
# +452.0 ps (read data), +655.3 ps (output-FIFO write) and +730.8 ps (clk_fab write), and
# the read-advance loop (+152.0 ps) cannot take an offset. The worst clk_core path, at
# +33.2 ps, runs from the window's coverage (u_window.ci) into the blender's inset colour
# (u_blend.inset_color_1), between pipeline stages that no offset serves.
set clk_core_skew_groups {}

# clk_core skew groups

# The clock tree stage reads one entry a group: its name, the register clock pins or
# macro clock pins it holds, its offset in ps against the mean clk_core sink arrival at
# SS (late positive), and the reason.
#
#   {name fifo_read_late pins {u_fifo_main.*/rclk ...} offset_ps 60 reason "..."}
#
# No group is scheduled. In the path-class step on the routed trial layout of commit 11f5012,
# with the register-file gates on their own feed buffers and the spare cells in place, the
# classes beside the banks keep setup slack at SS of +493.6 ps (read address and enable),
# +422.8 ps (read data), +632.0 ps (output-FIFO write) and +785.4 ps (clk_fab write), and the
# gate enables +435.5 ps (macros) and +307.8 ps (registers). The read-advance loop (+254.4 ps)
# cannot take an offset. The worst clk_core paths, +36.2 ps in the colour converter, +40.8 ps
# in the blender and +41.8 ps in the window, run between pipeline stages of one unit, so an
# offset on one stage would be paid for by the next. The bank rclk pins land between 7.1 ps
# before and 5.3 ps after the mean of the clk_core registers at SS, and the output FIFO's
# wclk 5.8 ps before it.
set clk_core_skew_groups {}

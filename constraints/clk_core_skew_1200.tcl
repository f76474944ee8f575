# clk_core skew groups of the 1.2 GHz grade

# The clock tree stage reads one entry a group: its name, the register clock pins or
# macro clock pins it holds, its offset in ps against the mean clk_core sink arrival at
# SS (late positive), and the reason.
#
#   {name fifo_read_late pins {u_fifo_main.*/rclk ...} offset_ps 60 reason "..."}
#
# No group is scheduled yet.
set clk_core_skew_groups {}

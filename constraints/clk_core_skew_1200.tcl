# clk_core skew groups of the 1.2 GHz grade

# The clock tree stage reads one entry a group: its name, the register clock pins or
# macro clock pins it holds, its offset in ps against the mean clk_core sink arrival at
# SS (late positive), and the reason.
#
#   {name fifo_read_late pins {u_fifo_main.*/rclk ...} offset_ps 60 reason "..."}
#
# No group is scheduled. In the path-class step on the routed trial layout of the grade at
# commit 11f5012, with the register-file gates on their own feed buffers and the spare cells in
# place, the classes beside the banks keep setup slack at SS of +390.0 ps (read address and
# enable), +283.5 ps (read data), +473.2 ps (output-FIFO write) and +754.7 ps (clk_fab write),
# and the gate enables +419.6 ps (macros) and +250.9 ps (registers). The read-advance loop
# (+125.3 ps) cannot take an offset. The nearest classes are the window (+27.6 ps,
# u_cfg.core_cfg into the outer coverage u_window.co), the blender (+31.8 ps) and the colour
# converter (+43.6 ps). Their paths run between pipeline stages of one unit, so an offset on one
# stage would be paid for by the next. The bank rclk pins land between 5.6 ps before and 9.5 ps
# after the mean of the clk_core registers at SS, and the output FIFO's wclk 9.4 ps before it.
set clk_core_skew_groups {}

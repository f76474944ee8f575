# clk_core skew groups of the 1.2 GHz grade

# The clock tree stage reads one entry a group: its name, the register clock pins or
# macro clock pins it holds, its offset in ps against the mean clk_core sink arrival at
# SS (late positive), and the reason.
#
#   {name fifo_read_late pins {u_fifo_main.*/rclk ...} offset_ps 60 reason "..."}
#
# No group is scheduled. In the path-class step of the whole sign-off run of the grade at
# commit 9624f9d, the classes beside the banks keep setup slack at SS of +421.3 ps (read
# address and enable), +315.9 ps (read data), +490.4 ps (output-FIFO write) and +795.5 ps
# (clk_fab write), and the read-advance loop (+122.8 ps) cannot take an offset. The nearest
# classes are the window (+18.4 ps, u_cfg.core_cfg into the coverage u_window.ci), the
# blender (+23.6 ps) and the colour converter (+34.6 ps). Their paths run between pipeline
# stages of one unit, so an offset on one stage would be paid for by the next.
set clk_core_skew_groups {}

# clk_core skew groups of the 1.2 GHz grade

# The clock tree stage reads one entry a group: its name, the register clock pins or
# macro clock pins it holds, its offset in ps against the mean clk_core sink arrival at
# SS (late positive), and the reason.
#
#   {name fifo_read_late pins {u_fifo_main.*/rclk ...} offset_ps 60 reason "..."}
#
# No group is scheduled. In the path-class step on the routed layout of the grade at commit
# d9af7a0, with every register-file clock pin behind its gate, the classes beside the banks keep
# setup slack at SS of +373.3 ps (read address and enable), +305.8 ps (read data), +498.4 ps
# (output-FIFO write) and +776.9 ps (clk_fab write), and the gate enables +383.0 ps. The
# read-advance loop (+116.5 ps) cannot take an offset. The nearest classes are the window
# (+22.7 ps, u_cfg.core_cfg into the outer coverage u_window.co), the blender (+34.1 ps) and the
# colour converter (+42.3 ps). Their paths run between pipeline stages of one unit, so an offset
# on one stage would be paid for by the next. The bank rclk pins land between 22.5 ps before and
# 39.1 ps after the mean of the clk_core registers at SS, and the output FIFO's wclk 21.6 ps
# before it.
set clk_core_skew_groups {}

# clk_core skew groups

# The clock tree stage reads one entry a group: its name, the register clock pins or
# macro clock pins it holds, its offset in ps against the mean clk_core sink arrival at
# SS (late positive), and the reason.
#
#   {name fifo_read_late pins {u_fifo_main.*/rclk ...} offset_ps 60 reason "..."}
#
# No group is scheduled. In the path-class step on the routed layout of commit d9af7a0, with
# every register-file clock pin behind its gate, the classes beside the banks keep setup slack
# at SS of +608.6 ps (read address and enable), +450.1 ps (read data), +655.2 ps (output-FIFO
# write) and +630.4 ps (clk_fab write), and the gate enables +590.5 ps. The read-advance loop
# (+237.6 ps) cannot take an offset. The worst clk_core path, at +26.4 ps, runs from the inset
# settings (u_cfg.core_cfg) into the window's outer coverage (u_window.co), between pipeline
# stages that no offset serves. The bank rclk pins land 3.1 to 10.0 ps before the mean of the
# clk_core registers at SS, and the output FIFO's wclk 20.9 ps before it.
set clk_core_skew_groups {}

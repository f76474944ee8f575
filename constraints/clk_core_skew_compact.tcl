# clk_core skew groups of the compact derivative

# The clock tree stage reads one entry a group, as in constraints/clk_core_skew.tcl.
#
# No group is scheduled. In the path-class step on the derivative's routed trial layout
# (run C1, 'make path-classes DERIVATIVE=compact'), the classes beside the banks keep setup
# slack at SS of +583.6 ps (read address and enable), +454.0 ps (read data), +621.5 ps
# (output-FIFO write) and +764.4 ps (clk_fab write), and the gate enables +567.9 ps
# (macros) and +282.2 ps (registers). The read-advance loop (+282.0 ps) cannot take an
# offset. The worst clk_core paths, +45.0 ps in the window, +56.0 ps in the colour
# converter and +57.3 ps in the blender, run between pipeline stages of one unit, so an
# offset on one stage would be paid for by the next. The bank rclk pins land between 4.0 ps
# before and 10.5 ps after the mean of the clk_core registers at SS, and the output FIFO's
# wclk 7.2 ps before it.
set clk_core_skew_groups {}

# ECHIZEN-PIP limits of the compact derivative
# It differs from the 1.0 GHz limits only in its outline.
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

# functional clocks, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 3.367
uncertainty_ns = [0.008, 0.1011]

# scan shift clock on all three clock ports
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# north edge, fabric AXI4 read port
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# north edge, configuration stream
[[timing.port]]
name = "s_axis_cfg_*"
modes = ["func"]
input_ns = [0.0, 0.625]

# east edge, display back end
[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 1.350]

# one pixel per core cycle, 8.3 M cycles per 3840x2160 frame
[[goal]]
figure = "bench_frame_cycles"
max = 8300000

# outline of the compact derivative, fixed at its first synthesis: 2:1 at 62% starting
# utilization, core about 181.9 x 91.0 um, die about 186.2 x 95.3 um
[[goal]]
figure = "die_area_um2"
min = 17650
max = 17850

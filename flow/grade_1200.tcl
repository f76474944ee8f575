# 1.2 GHz grade

set skew_schedule_file constraints/clk_core_skew_1200.tcl

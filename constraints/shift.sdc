# Scan shift mode

# clock, in ps
# The tester drives one shift clock on all three clock ports.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_fab clk_pix}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift holds scan_en high, which selects the scan input of every flop and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their delays carry 10% each way. Their
# setup and hold times both grow by 10%, since a smaller hold time would help.
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# drivers and loads, in fF
set clock_ports [get_ports {clk_core clk_fab clk_pix}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# tester ports
# The tester drives and strobes every other pin at 30% of the shift period.
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

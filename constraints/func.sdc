# Functional mode

# speed grade
# GRADE selects the clk_core frequency in MHz. Its setup uncertainty stays at 3% of the
# period, and every bound below that derives from the clk_core period moves with it.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
} else {
  set grade 1000
}
switch -- $grade {
  1000 {
    set core_period 1000
    set core_setup_uncertainty 30
  }
  1200 {
    set core_period 833.333
    set core_setup_uncertainty 25
  }
  default {
    error "func.sdc: no speed grade $grade"
  }
}

# clocks, in ps
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
create_clock -name clk_pix -period 3367 [get_ports clk_pix]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_fab]
set_clock_uncertainty -setup 101.1 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab clk_pix}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
set fab [at_mean_arrival clk_fab]
set pix [at_mean_arrival clk_pix]

# clk_fab: AXI4 read port, north edge, one channel from the fabric router
set axi_in [get_ports m_axi_* -filter "direction == input"]
set axi_out [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$fab -max 560 $axi_in
set_input_delay {*}$fab -min 0 $axi_in
set_output_delay {*}$fab -max 560 $axi_out
set_output_delay {*}$fab -min 0 $axi_out

# clk_fab: configuration stream, north edge
# tready gets the same share as the data, since the sender registers it.
set cfg_in [get_ports s_axis_cfg_* -filter "direction == input"]
set cfg_out [get_ports s_axis_cfg_* -filter "direction == output"]
set_input_delay {*}$fab -max 625 $cfg_in
set_input_delay {*}$fab -min 0 $cfg_in
set_output_delay {*}$fab -max 625 $cfg_out
set_output_delay {*}$fab -min 0 $cfg_out

# clk_fab: status stream, north edge
# Its sink is the configuration agent beside the stream above, so it takes the same share.
set stat_in [get_ports m_axis_stat_* -filter "direction == input"]
set stat_out [get_ports m_axis_stat_* -filter "direction == output"]
set_input_delay {*}$fab -max 625 $stat_in
set_input_delay {*}$fab -min 0 $stat_in
set_output_delay {*}$fab -max 625 $stat_out
set_output_delay {*}$fab -min 0 $stat_out

# clk_pix: pixel output, east edge
set_output_delay {*}$pix -max 1350 [get_ports pix_*]
set_output_delay {*}$pix -min 0 [get_ports pix_*]

# decoder ports, west edge
set dec_in [get_ports {dec0_* dec1_*} -filter "direction == input"]
set dec_out [get_ports {dec0_* dec1_*} -filter "direction == output"]
# Requests are synchronized in clk_fab and bundles are held from request to acknowledge,
# so each input needs only to arrive within one clk_fab period less its uncertainty.
set_max_delay -ignore_clock_latency 1212 -from $dec_in
# The acknowledges and release bundles leave registers of clk_fab on the same bound.
set_max_delay -ignore_clock_latency 1212 -to $dec_out
# The decoder is asynchronous, so its inputs have no hold relation to clk_fab.
set_false_path -hold -from $dec_in
# The decoder samples the outputs asynchronously, so they have no hold relation either.
set_false_path -hold -to $dec_out

# resets, south edge
# Each raw reset enters its two-flop synchronizer asynchronously, and half a period
# of its domain bounds the wire to the first stage.
set_max_delay -ignore_clock_latency [expr {$core_period / 2.0}] -from [get_ports rst_core_n]
# Half a clk_fab period, as for rst_core_n.
set_max_delay -ignore_clock_latency 625 -from [get_ports rst_fab_n]
# Half a clk_pix period, as for rst_core_n.
set_max_delay -ignore_clock_latency 1683 -from [get_ports rst_pix_n]
# The resets are asynchronous, so only their setup side is bounded.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_pix_n}]

# scan and test ports, south edge
set test_in [get_ports {scan_en test_mode scan_in*}]
# In this mode the test pins change only while the clocks are stopped, so one clk_core
# period bounds their wires.
set_max_delay -ignore_clock_latency $core_period -from $test_in
# The scan outputs are strobed by the tester with the clocks stopped, on the same bound.
set_max_delay -ignore_clock_latency $core_period -to [get_ports scan_out*]
# The test pins are static in this mode, so hold is not checked from them.
set_false_path -hold -from $test_in
# The scan outputs are static in this mode, so hold is not checked to them.
set_false_path -hold -to [get_ports scan_out*]

# crossings between clk_core, clk_fab and clk_pix
# Gray pointers, settings loaded on a synchronized toggle and handshakes are bounded to
# the shorter period of the two clocks, so a pointer bit arrives within one cycle of its
# neighbours.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_clocks clk_core]
# clk_core to clk_fab, bounded to the clk_core period for the same reason.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fab]
# clk_core to clk_pix, bounded to the clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_pix]
# clk_pix to clk_core, bounded to the clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_pix] -to [get_clocks clk_core]
# clk_fab to clk_pix, bounded to the clk_fab period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_fab] -to [get_clocks clk_pix]
# clk_pix to clk_fab, bounded to the clk_fab period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_pix] -to [get_clocks clk_fab]
# The three clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_core clk_pix}]
# As above, from clk_core.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_fab clk_pix}]
# As above, from clk_pix.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_fab}]

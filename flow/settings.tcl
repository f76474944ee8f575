# Flow settings

set top echizen_pip
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set sram_wide fakeregfile_128x64
set sram_out fakeregfile_64x64

# speed grade
# GRADE selects the clk_core frequency in MHz, as in the constraints. The settings of a
# grade that differ from these are in flow/grade_GRADE.tcl, which is read last.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
} else {
  set grade 1000
}
set skew_schedule_file constraints/clk_core_skew.tcl

# libraries
set vt_flavours {RVT LVT SLVT}
set vt_lef_tag {RVT R LVT L SLVT SL}
set vt_cell_tag {RVT R LVT L SLVT SL}

# synthesis
set synth_corner SS
set synth_effort medium

# Keep out DFFHQx4, which has Q and no scan twin, and every flop or latch other than
# DFFHQN, so that each register can swap to SDFH after the floorplan.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
}

# floorplan
# The outline is frozen with the RTL: a core of 3,607 sites by 361 rows (194.778 x
# 97.470 um) inside a 2.16 um margin, a die of 199.098 x 101.790 um (20,266.2 um2). It
# was sized at RTL freeze for 54% starting utilization at 2:1; the floorplan stage now
# reports the utilization that it gives, which the placement check holds within
# check_utilization_tolerance of fp_utilization.
set fp_core_sites 3607
set fp_core_rows 361
set fp_utilization 0.54
set fp_aspect 2.0
set fp_site asap7sc7p5t
set fp_core_margin 2.16
set fp_fifo_groups {main u_fifo_main inset u_fifo_inset gfx u_fifo_gfx}
set fp_fifo_west_fraction [expr {1.0 / 3.0}]
set fp_fifo_east_margin 4.0
set fp_north_band 18.9
set fp_min_channel 5.0
set fp_macro_halo 2.0
set fp_out_macro_y_fraction 0.30
set fp_tap_distance 25
set fp_pin_layer_hor M4
set fp_pin_layer_ver M5
# Every level keeps release 2.1's pin order: the floorplan stage places each pin at the
# fraction of its region where that floorplan has it ('make pin-order'), so that a rebuild
# of changed RTL moves no pin along its edge.
set fp_pin_order_file flow/pin_order.tsv

# power grid
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 1.0}
set pdn_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set pdn_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}


# Space the M6-M7 and M8-M9 via cuts wider than pdngen does, which breaks the cut
# spacing rules of V6 and V8 at its own pitch.
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114

# routing layers
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_adjustment 0.25

# scan
set scan_chains 8
set scan_domains {clk_core clk_fab clk_pix}
set scan_balance 0.10

# placement check
set check_utilization_tolerance 0.01
set check_placed_growth 0.10
set check_position_tolerance 2.0

# placement
set gpl_density 0.62
set dpl_max_displacement {40 10}
set repair_slew_margin 20
set repair_cap_margin 20
set repair_setup_margin 10

# settings of the speed grade
source [file join [file dirname [info script]] grade_$grade.tcl]

# settings of a derivative, read last
# DERIVATIVE names a level of the 1.0 GHz grade with an outline of its own, whose
# settings that differ from these are in flow/derivative_DERIVATIVE.tcl.
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
  source [file join [file dirname [info script]] derivative_$::env(DERIVATIVE).tcl]
}

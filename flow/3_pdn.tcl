# Power grid

source $::env(ROOT)/flow/common.tcl
open_stage 2_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the rails up to the M8 and M9 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} [list M5 $pdn_m5 M6 $pdn_m6 M7 $pdn_m7 M8 $pdn_m8 M9 $pdn_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# Join the M5 straps to the supply pins of every macro, which lie on M4
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $fp_macro_halo $fp_macro_halo $fp_macro_halo $fp_macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn

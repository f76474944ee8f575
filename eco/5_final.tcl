# Final views of the metal-only fix

source $::env(ROOT)/flow/back_end.tcl
open_scenes 4_route 1
set final_dir $flow_dir/final
file mkdir $final_dir

# Keep the fill as the base layout has it, and check that no cell moved
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
save_stage 12_final
write_def $final_dir/$top.def

# Write the netlist without fill and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/$top.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $final_dir/$top.lef

# Write the constraints as built
foreach mode {func shift} {
  set_scene ${mode}_ss
  write_sdc $final_dir/${top}_$mode.sdc
}

# Write the parasitics of each corner
extract_parasitics -ext_model_file $rc_rules {*}$extract_options
foreach corner {ss ff} {
  write_spef $final_dir/${top}_$corner.spef
}

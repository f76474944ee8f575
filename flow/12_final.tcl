# Final views

source $::env(ROOT)/flow/back_end.tcl
open_scenes 11_eco 1
set final_dir $flow_dir/final
file mkdir $final_dir

# Fill the rows
# Plain filler cells only, because decap cells placed after routing can break spacing
# to the wires above them. Each threshold flavour needs its own fillers.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLERxp5_ASAP7_75t_[dict get $vt_cell_tag $vt] FILLER_ASAP7_75t_[dict get $vt_cell_tag $vt]
}
filler_placement $fillers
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
# ASAP7 has one set of extraction rules, so both corners carry the same extraction.
extract_parasitics -ext_model_file $rc_rules {*}$extract_options
foreach corner {ss ff} {
  write_spef $final_dir/${top}_$corner.spef
}

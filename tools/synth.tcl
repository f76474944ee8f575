# gatesyn synthesis

set root $::env(ROOT)
set out $::env(SYNTH_OUT)
source $root/flow/settings.tcl
set_thread_count $::env(THREADS)

# slow corner cells, every flavour, then the macros
set libs {}
foreach vt $vt_flavours {
  foreach kind {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${synth_corner}_nldm_2*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${synth_corner}_nldm_2*.lib]
}
lappend libs $lib_dir/$sram_wide.lib $lib_dir/$sram_out.lib
read_liberty -dont_use $synth_dont_use {*}$libs

# cell views for the wire estimate
read_lef $tech_lef
foreach vt $vt_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_1x_220121a.lef
}
read_lef $lef_dir/$sram_wide.lef $lef_dir/$sram_out.lef
flow_source $platform/setRC.tcl

# design
set params {}
foreach {name value} $::env(TOP_PARAMS) {
  lappend params -parameter $name=$value
}
read_rtl -top $top -include $root/rtl {*}$params {*}$::env(RTL_FILES)

# Keep every module as a group of cells so that the cell report counts each unit,
# while logic is still optimised across their borders.
set_keep_hierarchy -all -across

# Keep registers by name and stored polarity, so that the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# functional clocks and budgets
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

synthesize -effort $synth_effort -stages $out/stages

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_unit.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v

# Scan flop swap

source $::env(ROOT)/flow/common.tcl
open_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable and make the tie that holds SI until stitching
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_si_tie]
[$tie findITerm L] connect $tie_net

# Swap each DFFHQN for the SDFH of the same size and flavour.
# odb refuses swapMaster between cells with other pins, so each flop is made anew.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect
set_dont_touch [get_nets scan_si_tie]
puts "scan swap: $swapped flops now SDFH, SE on scan_en, SI tied low"

# Check that no other flop or latch is left
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    incr left
  }
}
if {$left > 0} {
  error "scan swap: $left sequential cells are not scan flops"
}

save_stage 4_scan_swap

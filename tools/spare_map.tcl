# gatesyn mapping of the patch logic onto the spare masters

read_liberty {*}$::env(CELL_LIBS)

# Bar every cell but the spare masters
set_dont_use *
unset_dont_use $::env(SPARE_MASTERS)
set_port_buffer -none

read_rtl -top eco_patch $::env(PATCH_RTL)
synthesize
report_cell_usage -flat
write_netlist -flat $::env(PATCH_NETLIST)

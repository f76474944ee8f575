# Compact derivative, echizen_pip_compact

# Release 2.2's function on the 1.0 GHz grade, at 62% starting utilization. Each setting
# here replaces the one of flow/settings.tcl; the derivation is in the specification,
# "Compact derivative".

# floorplan
# The derivative's first synthesis gave 6,615.0 um2 of cells and 3,604.8 um2 of macros,
# so 62% asks for a core of 16,483.7 um2: 3,363 sites by 337 rows (181.602 x 90.990 um,
# 16,524.0 um2), in the same 2.16 um margin, a die of 185.922 x 95.310 um (17,720.2 um2).
set fp_core_sites 3363
set fp_core_rows 337
set fp_utilization 0.62

# The bank row keeps its pairs, channels and 4 um east margin, so it starts where the
# row's 126.9 um end there; the floorplan stage moves it west of this planned start
# only to keep the channels, and the placement check holds the banks east of it.
set fp_fifo_west_fraction 0.27

# placement
# The placed cells fill about 66% of the rows left after the macros' halos and the
# channels, so the placer's bins are filled to about 8 points above that, as in the
# released outline.
set gpl_density 0.74

# clock trees
# The derivative's skew schedule, decided on its own routed path classes
set skew_schedule_file constraints/clk_core_skew_compact.tcl

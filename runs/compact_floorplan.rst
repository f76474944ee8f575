Compact derivative: floorplan, density and global route
=======================================================

The floorplan of ``echizen_pip_compact`` (*ECHIZEN-PIP specification*, Compact derivative) was judged
at placement and global route before any detailed routing, on the first attempt. These runs are
development runs in the working tree; release 2.3's own runs are in ``runs/release_2_3.rst``.

===  ============================================================================  =========================
run  what                                                                          commit
===  ============================================================================  =========================
C1   ``make place``, ``make repair``, ``make global-route-check``, ``make views``   da84b42's flow, 8 threads
     and ``make path-classes`` with ``DERIVATIVE=compact``
C2   ``make signoff DERIVATIVE=compact``, 4 threads, without ``--record``           da84b42
C3   ``signoff run signoff/echizen_pip_compact.toml --only faults``                 da84b42
C4   ``check_placement.tcl`` and ``check_targets.tcl`` on C2's layout with the      da84b42
     released level's settings, to see the bars fail
B1   ``make views`` and ``make views-1200`` with the derivative's scripts           da84b42
===  ============================================================================  =========================

C1 and C2 gave the same placement, global route and final DEF: the flow's results here do not depend
on the thread count. C2's sign-off run passed every check but ``record``, which had no row for the
new level yet, and its own checks met all 90 items.

Released levels
---------------

Run B1 rebuilt both released grades from the synthesis up with the changed flow scripts. Their final
DEFs have the checksums of ``eco/base_def.sha256`` (``7f51de07...`` at 1.0 GHz, ``ab5834bf...`` at
1.2 GHz), so the derivative's code paths leave the released layouts as they were.

Density by region
-----------------

``scripts/region_density.tcl`` (``make region-density``) splits the core into the budget's regions and
sets the standard-cell area whose centre lies in each (taps, fill and decap left out) against its
rows. Release 2.1's 1.0 GHz layout is measured on B1's rebuild, whose DEF equals it.

===========  =========  ========  ============  ===========  =========  ==========  ===========
region       rows       planned   compact,      compact,     released,  released,   released,
             (um2)      routed    placed (C2)   routed (C2)  rows       placed      routed
===========  =========  ========  ============  ===========  =========  ==========  ===========
west         4,373.8    80%       70.4%         73.6%        5,992.6    58.4%       60.6%
north band   2,482.0    63%       72.5%         78.5%        2,477.9    58.1%       63.8%
south band   4,245.7    75%       70.9%         73.3%        5,100.0    58.2%       60.1%
whole core   11,162.3   74%       70.9%         74.4%        13,623.4   58.1%       60.9%
===========  =========  ========  ============  ===========  =========  ==========  ===========

Routed, the derivative holds 8,309.5 um2 of standard cells against 8,291.6 um2 in the released
layout. Every region stays under the 80% ceiling. The north band ends denser than planned: the placer
put 339 um2 of the control units and 251 um2 of the pipeline there beside the write side, and the
tree, scan and repair cells of the band (400 um2) grew with them. Where the units went, in um2 of
placed cells (C2, detailed placement):

===========  ========  ==========  ========  ================================
region       control   write side  pipeline  other (top, synchronizers, tree,
                                             scan, repair, spares)
===========  ========  ==========  ========  ================================
west         2,644.2   66.3        131.0     236.3
north band   338.2     955.7       251.0     254.7
south band   849.8     133.0       1,745.1   284.0
===========  ========  ==========  ========  ================================

Global route
------------

``make global-route-check`` routes the repaired placement globally with the routing stage's layers
and adjustment and draws ``runs/compact_congestion.png`` (``scripts/congestion_map.py``): each gcell
by its most used layer, blue empty, green half used, yellow 80% and red full, counted from the
routing guides against the layer's tracks less the adjustment, with the straps not counted and
M2 to M4 taken as blocked over the macros. The map reads higher than the router's own figures,
which the table gives.

================================  ======================  ======================
figure                            released, 1.0 GHz (B1)  compact (C1, C2)
================================  ======================  ======================
tracks used, all layers           21.7%                   25.0%
most used layer                   M6, 34.5%               M6, 39.5%
M2 / M3 / M4 / M5 / M7            14.6 / 23.9 / 28.4 /    17.2 / 26.5 / 33.7 /
                                  15.0 / 14.9%            17.1 / 17.1%
gcell edges over the adjusted     1, with free tracks     1, with free tracks
capacity
tightest area, of what detailed   95%                     92%, at x 127.7 y 51.3
routing fills                                             um
global-route wire length          412,264 um              407,253 um
setup at SS / hold at FF, func,   +30.8 / +4.4 ps         +36.1 / +9.9 ps
on the global routes
================================  ======================  ======================

The placed timing at SS before the tree was +36.4 ps on ``clk_core`` (C1). With no overflow and
setup met, the detailed routing ran and ended with no violation.

.. image:: compact_congestion.png
   :alt: Congestion map of the derivative's global route

Pins
----

Each edge keeps the released order: the order of the 455 north, 22 south, 64 east and 296 west pins
was compared name by name between the released floorplan and C2's, by a one-off script. From
release 2.4 on, the sign-off command's frozen check judges the edges and order against the 1.0 GHz
base DEF instead (``pin_order``, 0 changes in run L1 of ``runs/release_2_4.rst``). The spans shrink
with the edges:

======  =================================  ======================  ======================
edge    ports                              released (um)           compact (um)
======  =================================  ======================  ======================
north   ``s_axis_cfg_``, ``m_axis_stat_``  x 27.95 to 61.84        x 22.43 to 48.54
north   ``clk_fab``                        x 63.95                 x 50.56
north   ``m_axi_``                         x 65.96 to 175.12       x 52.57 to 161.72
east    ``pix_``                           y 4.24 to 20.27         y 4.24 to 18.11
east    ``clk_pix``                        y 38.65                 y 34.33
west    ``dec1_``                          y 36.78 to 50.89        y 33.52 to 47.63
west    ``dec0_``                          y 50.99 to 92.65        y 47.72 to 86.56
south   ``clk_core``                       x 6.01                  x 6.01
south   resets, test and scan pins         x 12.01 to 67.02        x 12.01 to 62.65
======  =================================  ======================  ======================

The distances that the port budgets see, from each pin to the register or macro pin at the other
end of its worst path at SS (``make port-distances`` on the final layouts, with the SS parasitics,
in the layout tool's timing), and the worst slack of the group:

==========================  ====  ==================================  ==================================
group                       pins  released: mean, largest, slack      compact (C2): mean, largest, slack
==========================  ====  ==================================  ==================================
``m_axi_`` inputs           263   5.7 um, 60.3 um, +210.0 ps          6.6 um, 61.8 um, +95.4 ps
``m_axi_`` outputs          57    13.6 um, 46.4 um, +380.5 ps         16.2 um, 46.6 um, +352.6 ps
``s_axis_cfg_`` inputs      66    18.4 um, 136.0 um, +364.4 ps        17.1 um, 66.5 um, +355.0 ps
``m_axis_stat_`` outputs    66    18.1 um, 31.6 um, +206.9 ps         21.6 um, 31.5 um, +176.3 ps
``pix_`` outputs            63    12.7 um, 51.3 um, +1,685.4 ps       20.2 um, 127.9 um, +1,639.8 ps
==========================  ====  ==================================  ==================================

Bars against the released settings
----------------------------------

Run C4 judged C2's layout with the released level's settings (54%, a third of the core). The bars
failed as they should: ``start_utilization`` (61.85% against 54%), ``start_with_spares`` (62.35%),
``placed_utilization`` (70.01% against at most 64%) and ``banks_north_east`` (the first main bank west
of a third of the core) in the placement check, and ``check_targets/start_utilization`` and
``check_targets/start_utilization_spares`` (62.34%) in the cell targets. With the derivative's own
settings the placement check met all 22 items.

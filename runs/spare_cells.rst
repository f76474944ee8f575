Spare cells
===========

The block now carries 26 groups of spare cells for fixes in the metal layers alone
(*ECHIZEN-PIP specification*, Spare cells). The detailed placement stage inserts them
(``flow/spare_cells.tcl``, commit db40311), and the own checks leave the spare flops out of the
scan coverage and the clock sinks while their pins are on their ties (commits 13ef836 and
28abc38). Each group holds two scan flops with their clock pins tied, and the question was whether
the layout flow, the own checks and the sign-off command take such flops. They do, so the flops
stay in the groups.

Runs
----

SC1 to SC6 and SC8 ran from a clean checkout of commit 13ef836, in empty build folders of their own
(``FLOW=/var/cache/echizen_pip/spare_flow`` and ``spare_flow_1200``), on four cores. SC7 ran the
two scripts that commit 28abc38 changed. A first trial from the working tree gave the same
results, but a later make call rebuilt its layout while its sign-off run was reading it, so it is
not counted. SC9 and SC10 repeat the layouts and own checks on a later clean checkout, whose
clock-tree stage feeds the register-file gates from buffers of their own (commit 5aac0f8), in
folders of their own (``spare_flow_head`` and ``spare_flow_1200_head``).

=====  ==============================================================  ==========================================
run    what                                                            result
=====  ==============================================================  ==========================================
SC1    ``make place check-placement final views`` at 1.0 GHz           every placement and scan target holds, 10
                                                                       views written, 248 s
SC2    the same with ``GRADE=1200``                                    the same, 346 s
SC3    ``make check-targets clock-report scan-shift reset-xcheck       68 of 68 rows pass, equivalence
       check-views equiv`` on SC1                                      EQUIVALENT
SC4    the same with ``GRADE=1200`` on SC2                             68 of 68 rows pass, equivalence
                                                                       EQUIVALENT
SC5    ``signoff run signoff/echizen_pip.toml -D flow=...              SIGNOFF PARTIAL, 5 passed, 799 s
       --only structure,rtl,equiv,constrained,clocks`` on SC1
SC6    the same with ``signoff/echizen_pip_1200.toml`` on SC2          SIGNOFF PARTIAL, 5 passed, 793 s
SC7    the placement check and the clock report of commit 28abc38 on   every target holds, 20 of 20 clock items
       the databases of SC1 and SC2                                    met, in both grades
SC8    ``signoff run signoff/echizen_pip.toml -D flow=... --only       SIGNOFF PARTIAL, 7 passed, 1,198 s
       placement,crossings,electrical,slack,lvs,routing,gatesim``
       on SC1
SC9    SC1 and SC3 again, from a clean checkout of commit a26959e      every target holds, 68 of 68 rows pass,
                                                                       EQUIVALENT, 296 s and 38 s
SC10   SC2 and SC4 again, from the same checkout                       the same, 305 s and 34 s
=====  ==============================================================  ==========================================

Spare flops on the placed layout
--------------------------------

The spares go in after the scan chains are stitched, so neither the scan swap nor the stitch
sees them. The stitch would otherwise stop on the spare flops, whose clocks trace to no clock port.
Two own checks had to learn about them. The placement check and the clock report of commit db40311,
run on the databases of SC1, fail on the 52 spare flops:

.. code-block:: text

   FAIL scan_coverage          11225 of 11277 scan flops on a chain
   MISS clock_report/sinks/func_ss                   11303 sinks, 52 of them without a clock arrival

Those of commit 13ef836 leave the ``spare_`` flops out, and every placement, scan and clock item
then passes in both grades (SC1 to SC4):

.. code-block:: text

   ok   start_with_spares      54.44% with 754 spare cells of 81.88 um2, target 54% +- 1
   ok   macro_halos            0 cells inside the 2.0 um halos
   ok   scan_coverage          11225 of 11225 scan flops on a chain
   ok   clock_report/sinks/func_ss                   11251 sinks, 0 of them without a clock arrival

A fix that uses a spare flop was tried on a copy of the placed database of SC1, in a scratch
session. The first try stopped at once:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term SI of dont_touch instance spare_0_sdfh_0

The database refuses to rewire a dont_touch instance, so a fix must clear the dont_touch of the
spares that it uses and of their tie nets first (*ECHIZEN-PIP specification*, Spare cells). With
that done, ``spare_0_sdfh_0`` was spliced into chain 0 after its first flop, its ``CLK`` and
``SE`` on that flop's nets. The placement check of commit 13ef836 failed on the copy, because a
spare on a chain was counted as covered but not as a scan flop:

.. code-block:: text

   FAIL scan_coverage          11226 of 11225 scan flops on a chain

Commit 28abc38 exempts a spare flop only while its ``SI`` is on its tie, and the clock report only
while its clock pin is on its tie. Its placement check passes on the copy (chain 0 now 1,524
flops, 11226 of 11226 on a chain), and on the databases of SC1 and SC2 it and the clock report
give the results above (SC7).

The detailed placement stage's own check of unconstrained endpoints finds nothing on the tied
flops, and the tree builder took the locked, dont_touch flops without the ODB-0370 stop that
``signoff help closing`` reports from another flow. Their clock pins are on tie nets, not on a
clock net.

The scan shift simulation traces and shifts all eight chains (1,523 to 1,580 flops, and 278 on
``clk_pix``) with no wrong bit, and the four-state reset check and the view check pass. The
equivalence of the placed netlist with the RTL (``make equiv``) ends EQUIVALENT in both grades.

In SC5 and SC6 the sign-off command passes the five checks that could object to a flop with a
tied clock. The lines of SC5:

.. code-block:: text

   pass undriven: 0 unlisted undriven nets and pins
   pass registers: 11251 of 11251 registers' next states proved equal to the synthesised netlist
   pass clock/func: 0 register clock pins have no clock
   pass endpoints/func: 0 endpoints are unconstrained
   pass registers: 0 registers are clocked in no mode

The register and clock-pin counts are those of release 2.0's run N, so the command leaves the spare
flops out, as cells that drive nothing on a constant clock, rather than judging them.

Figures
-------

Each grade carries 754 spare cells (26 groups of 26 spares and three ties) of 81.88 um2, 0.43% of
the core. Between the start of detailed placement and the final database no spare moved, changed
its cell or lost its dont_touch, and no net of a spare reaches a cell that is not a spare (a
comparison of the two databases in a scratch session, both grades).

=====================================  ====================  ====================
figure                                 1.0 GHz (SC1, SC3)    1.2 GHz (SC2, SC4)
=====================================  ====================  ====================
starting utilization                   54.01%                54.11%
starting utilization with the spares   54.44%                54.54%
standard-cell area, final              8,266.2 um2           8,266.9 um2
spares' share of it                    0.99%                 0.99%
distance along x plus y from a cell    12.5 / 20.2 um        12.4 / 22.0 um
to the nearest group, half / 90% of
the cells within
=====================================  ====================  ====================

The groups by region, with the globally placed logic that shared them out:

=================================  ======================  ======================
region                             1.0 GHz                 1.2 GHz
=================================  ======================  ======================
fetch engines and AXI              4 groups, 1,252.5 um2   4 groups, 1,234.5 um2
pixel pipeline                     7 groups, 2,113.7 um2   8 groups, 2,166.7 um2
buffer selector and configuration  14 groups, 3,887.1 um2  13 groups, 3,871.3 um2
output path                        1 group, 135.9 um2      1 group, 134.6 um2
=================================  ======================  ======================

SC8 ran the other checks that the spares could upset, on the 1.0 GHz layout. Every cell is placed
legally and within 12.42 um of a tap, the router's checker finds no violation, open or short on
56,330 nets, and no slew or load limit is broken. The crossings check passes with the tied flops
in the netlist and finds no register whose clock can switch without a clock of the constraints
(``clocked/func``, 0 registers), and the bench passes on the final netlist. The sign-off slack is +37.9 ps
of setup at SS (``u_cfg.core_cfg[181]`` to ``u_window.co[2]``) and +11.4 ps of hold at FF in
shift mode, against +24.8 and +12.6 ps in release 2.0's run N.

SC9 and SC10 give the same starting utilizations, the spares keep their places and cells to the
final database there too, and the spares are 0.99% of the final standard-cell area in both
(8,291.6 and 8,281.1 um2).

The layout tool's timing of the functional mode after the routed repair reads +25.9 ps of setup at
SS and +15.1 ps of hold at FF at 1.0 GHz, and +22.1 and +15.4 ps at 1.2 GHz, against +22.3 and
+15.6 ps, and +22.7 and +15.3 ps, in the same step of release 2.0's layouts (runs N and P). The
router left no violation in either grade.

Each repair step of the layout warns once that the 78 tie cells of the spares hold many pins
(RSZ-9918), and leaves them as they are, because they are dont_touch. A tie takes up to 19 inputs
inside its group.

Not checked
-----------

The own checks of SC3 and SC4 ran the scripts of commit 13ef836, and of the two that changed in
28abc38 only those two were run again (SC7). The sign-off command ran only the checks above: at
1.2 GHz the five of SC6, and at 1.0 GHz those and the seven of SC8. ``drc``, ``grid``, ``power``,
``ir``, ``sdc``, ``corners``, ``parasitics`` and ``frozen`` were not run on these layouts, nor the
whole-frame run, and no sign-off check was run on SC9 and SC10. ``make path-classes`` was not run
here; commit 11f5012 leaves the spares' open outputs out of its count of drivers without wires. No metal-only fix has been routed and signed off: the splice above was made in the
database alone, and only the placement check judged it.

1.2 GHz grade, first whole sign-off run
=======================================

The layout of ``runs/grade_1200_start.rst`` was taken through the released clock-tree,
repair, routing, routed-repair and final stages (``make views GRADE=1200`` on the tree of
commit 227205c), and ``signoff run signoff/echizen_pip_1200.toml`` judged it whole. The
grade's design description then still listed fourteen bench runs, the eleven released
ones and ``workload``, ``fastpix`` and ``minreset`` again with ``+period_ns=0.8333``.

The run ended SIGNOFF FAIL with 26 checks passed and three failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 75 s
           fail bench/runs: 14 runs (at most 12)
   FAIL  bench        18 of 19 items passed, 617 s
           fail clock/clk_core: period_ns is 0.833333; the runs applied 1.0 ns
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for echizen_pip_1200: run once with --record, and commit it

Every timing, clock, electrical, layout and deck check passed. Setup slack is +27.3 ps at
SS (``u_cfg.core_cfg[176]`` to ``u_window.ci[3]``), hold slack +14.5 ps at FF (a ``clk_fab``
write into a bank), and the IR drop 2.24% on ``VDD``. The own checks of the same build
(``make own-checks path-classes GRADE=1200``) met all 48 items, with 2.96% hold buffers,
7.38% SLVT cells, and ``clk_core`` insertion of 193.2 ps with 35.4 ps of skew at SS.

Causes and fixes
----------------

The sign-off command allows twelve bench runs. The three extra runs were meant to run at
the grade's period, but the command already adds ``+period_ns`` of the first clock,
0.833333 ns, to every run. The bench reads it and then sets 1.0 ns at bring-up in every
run (``bring_up(1.0, 1.25, ...)`` in each test), so the extra runs repeated three released
runs exactly. They were taken out, and the grade's description lists the eleven runs of
``design.json``.

The bench check's clock item fails for the same reason, on all eleven runs, and the
bench is locked as released. Three means were tried:

========================================================  =======================================
attempt                                                   result
========================================================  =======================================
three runs with ``+period_ns=0.8333``                     bring-up sets 1.0 ns; fourteen runs
                                                          fail the design check
the eleven runs with the command's ``+period_ns``         bring-up sets 1.0 ns, the item fails
a harness that holds the period, as ``[[extra_bench]]``   ``--only bench``: the item still fails,
                                                          since an extra bench counts only for
                                                          coverage and mutants
========================================================  =======================================

The item stands in ``tb/pending``, under the locked list's ``*``, and the harness runs as
the own check ``bench-period`` instead (``doc/verification.rst``, The 1.2 GHz grade). It
passed all eleven runs with ``clk_core`` at 0.834 ns, the bench's 1 ps rounding of the
grade's period.

The record check needs the grade's first figures in ``runs/signoff.csv``, which the whole
run of ``make signoff GRADE=1200 SIGNOFF_RUN_ARGS=--record`` writes.

==========================  ================  ====================
item                        this run          after the fixes
==========================  ================  ====================
bench runs                  14                11
``design``                  FAIL              PASS, 14 of 14 items
``bench``                   FAIL              ``clock/clk_core`` in ``tb/pending``
own check ``bench_period``  not yet written   11 of 11 runs passed
``record``                  ERROR             written by ``--record``, then
                                              PASS, 17 of 17 items
==========================  ================  ====================

The whole runs of release 1.1 (``runs/release_1_1.rst``) judged the grade after these fixes,
at commit 9624f9d: SIGNOFF OPEN with 26 checks passed and the bench item open, and in the
release run SIGNOFF FAIL on that item alone.

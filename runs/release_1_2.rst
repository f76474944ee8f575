Release 1.2 runs
================

Release 1.2 is commit 37e1bc4 with both speed grades. It was cloned into an empty folder beside
the locked limits, with an empty build folder, and one script ran these four commands in turn on
ten cores:

.. code-block:: text

   make signoff SIGNOFF_RUN_ARGS=--record CPUS=5-14 THREADS=4 SIGNOFF_JOBS=8
   make signoff GRADE=1200 SIGNOFF_RUN_ARGS=--record CPUS=5-14 THREADS=4 SIGNOFF_JOBS=8
   signoff run signoff/echizen_pip.toml --release -j 8 --out build/signoff_release
   signoff run signoff/echizen_pip_1200.toml --release -j 8 --out build/signoff_release_1200

The lock check compared the project with the locked copy and passed in every run. Each
``make signoff`` started the whole-frame run first, on the same cores, beside the layout and the
sign-off command.

1.0 GHz grade
-------------

``make signoff`` took 1,970 s and exited 0. The sign-off run ended
``SIGNOFF PASS echizen_pip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, with ``record`` not applicable because that run wrote the record into
``runs/signoff.csv``. The own checks met 82 items and missed none: the clock report (20), the
cell targets (3), the scan shift (8) and four-state reset (11) simulations, the views (25), the
four-state bench runs (12) and the whole frame (3). The release run took 1,113 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS echizen_pip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.2 GHz grade
-------------

``make signoff GRADE=1200`` took 1,992 s and exited 0. The sign-off run ended
``SIGNOFF PASS echizen_pip_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. The bench check passed all 17 items, ``clock/clk_core`` among them, with every
run at 0.834 ns. The own checks met 82 items and missed none. The release run took 1,144 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1135 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS echizen_pip_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

==================================  ===================  ===================  ===================
figure                              1.0 GHz              1.2 GHz              1.2 GHz, release 1.1
==================================  ===================  ===================  ===================
setup slack (worst, SS)             +32.3 ps             +28.0 ps             +27.3 ps
hold slack (worst, FF)              +15.6 ps             +15.4 ps             +14.5 ps
synthesized cells                   44,989               46,078               46,234
standard-cell area                  8,117.8 um2          8,231.3 um2          8,204.7 um2
wire length                         306,813 um           305,599 um           314,548 um
power at the workload (estimate)    106.5 mW             114.5 mW             106.7 mW, activity
                                                                              at 1.0 GHz
IR drop, VDD (estimate)             2.23%                2.49%                2.24%, activity at
                                                                              1.0 GHz
frame cycles, bench figure          8,298,720            8,298,720            8,298,720
frame cycles, whole frame           8,298,720            8,298,720            not run
bench runs                          12                   12                   11
DRC markers in stock-block rules    30,773               31,207               30,474
==================================  ===================  ===================  ===================

The 1.0 GHz grade's figures moved from release 1.1 (setup +37.6 ps, hold +15.2 ps, 44,914
synthesized cells, 106.6 mW) because the blender's inset default changed the RTL. Every one stays
within the record's bounds, which the 1.0 GHz sign-off run of the same tree on a copy before the
release checked (record 17 of 17). In the 1.2 GHz grade the power rose by 7.8 mW and the drop by a
quarter of a point, now that the workload runs at the grade's period. The drc check ran with the
default seed in every run, on 44 of the 220 windows.

Release 1.1 runs
================

Release 1.1 is commit 9624f9d with both speed grades. It was cloned into an empty folder with
an empty build folder, and one script ran these four commands in turn on eight cores:

.. code-block:: text

   make signoff SIGNOFF_RUN_ARGS=--record CPUS=0-7 THREADS=4 SIGNOFF_JOBS=8
   make signoff GRADE=1200 SIGNOFF_RUN_ARGS=--record CPUS=0-7 THREADS=4 SIGNOFF_JOBS=8
   signoff run signoff/echizen_pip.toml --release -j 8 --out build/signoff_release
   signoff run signoff/echizen_pip_1200.toml --release -j 8 --out build/signoff_release_1200

No locked copy stood beside the clean checkout, so the lock check had nothing to compare
there and was not applicable in all four runs. In the working checkout ``signoff lock``
passed on the tree of this commit.

1.0 GHz grade
-------------

``make signoff`` took 1,313 s and exited 0. The sign-off run ended
``SIGNOFF PASS echizen_pip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record``, with ``record`` not applicable because that run wrote the record. Its
figures equal the committed ones, so ``runs/signoff.csv`` kept its rows. The own checks met
67 items and missed none. The release run took 946 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 939 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS echizen_pip: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

1.2 GHz grade
-------------

``make signoff GRADE=1200`` took 1,259 s and exited 0. The sign-off run ended
``SIGNOFF OPEN echizen_pip_1200 (not signed off): 26 passed; open: bench``, and its first
rows went into ``runs/signoff.csv``. The own checks met 78 items and missed none, the eleven
runs of ``bench_period`` among them. The release bars allow nothing open, so the release run
failed on the same item and passed all else:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 591 s
           fail clock/clk_core: period_ns is 0.833333; the runs applied 1.0 ns [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL echizen_pip_1200 (not signed off): 27 passed; failed: bench; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures
-------

==================================  ===================  ===================
figure                              1.0 GHz              1.2 GHz
==================================  ===================  ===================
setup slack (worst, SS)             +37.6 ps             +27.3 ps
hold slack (worst, FF)              +15.2 ps             +14.5 ps
synthesized cells                   44,914               46,234
standard-cell area                  8,138.5 um2          8,204.7 um2
wire length                         310,679 um           314,548 um
power at the workload (estimate)    106.6 mW             106.7 mW, activity
                                                         at 1.0 GHz
IR drop, VDD (estimate)             2.24%                2.24%, activity at
                                                         1.0 GHz
frame cycles                        8,298,720            8,298,720
DRC markers in stock-block rules    30,520               30,474
==================================  ===================  ===================

The 1.0 GHz figures equal those of release 1.0 (commit 38bac43), since the grade's build is
the same. The 1.2 GHz figures equal those of the first whole run of the grade
(``runs/grade_1200_signoff.rst``), whose layout was built from the same inputs. The drc
check ran with the default seed in every run, on 44 of the 220 windows.

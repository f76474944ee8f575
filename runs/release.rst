Release run
===========

Release 1.0 is the build of commit 38bac43 from a clean checkout with an empty build folder, as
``runs/signoff_fifth.rst`` records. ``signoff run signoff/echizen_pip.toml --release -j 8 --out
build/signoff_release`` then judged that build with the release bars, in which nothing may be open.
The pending list was empty, and the own checks of the same ``make signoff`` had met all 67 items.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 686 s
   PASS  drc          3 of 3 items passed, 777 s
   PASS  gatesim      22 of 22 items passed, 855 s
   PASS  mutants      2 of 2 items passed, 973 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS echizen_pip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, which the whole run had
written, and all 17 lay within their tolerances. The figures are the same as the whole run's:

================================ ================
figure                           release run
================================ ================
setup slack (worst, SS)          +37.6 ps
hold slack (worst, FF)           +15.2 ps
die area                         20,266.2 um2
standard-cell area               8,138.5 um2
wire length                      310,679 um
power at the workload            106.6 mW (estimate)
frame cycles                     8,298,720
================================ ================

Not applicable: ``frozen`` (no ECO start is frozen), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view), ``levels`` (no hardened block), ``faults`` (no project fault is
listed). The drc check ran with the default seed, as in the whole run, on 44 of the 220 windows, and it
found the same 30,520 markers in the rules that stock blocks break, so it most likely drew the
same windows. The runs with further seeds are in ``runs/drc_coverage.rst``.

Fifth whole sign-off run
========================

``make signoff SIGNOFF_RUN_ARGS=--record CPUS=0-7 THREADS=4 SIGNOFF_JOBS=8`` rebuilt commit 38bac43
from a clean checkout with an empty build folder. This build has the frozen outline (3,607 sites by
361 rows), the colour-converter and blend sums in the widths of their ranges, the products in one
array for each component, and the testbench that refills decoder 1's table in ``seek`` and drives
graphics chroma across both clamps in ``chroma``. It took about 4 minutes to rebuild and 16 minutes
of sign-off. The command passed every check that applies, and all 67 items of the own checks were
met, so ``scripts/update_pending`` removed the empty pending list.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 943 s
           note: not a full proof: 286 of 35689 compare points rest on 20000 random cycles (...)
   PASS  mutants      2 of 2 items passed, 913 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS echizen_pip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 67 met, 0 missed and listed in signoff/pending

The RTL check, which had failed in the third and fourth runs, passes with every register paired
(``runs/rtl_check.rst``). The frozen outline gives a starting utilization of 53.97%, within one point
of 54%, and a die area of 20,266.2 um2, inside the goal of 20,230 to 20,300 um2. The clock tree of this
netlist came out with half the clk_core skew of the fourth run. The drc check ran its deck on 44 of
the die's 220 windows, as it samples them. The further draws are in ``runs/drc_coverage.rst``.

================================ ================ ================
figure                           fourth, c059510  fifth, 38bac43
================================ ================ ================
setup slack, SS (func)           +32.9 ps         +37.6 ps
hold slack, worst (FF)           +8.9 ps          +15.2 ps
VDD / VSS drop                   2.24% / 2.11%    2.24% / 2.11%
clk_core insertion, latest, SS   213 ps           197.1 ps
clk_core skew outside groups     52 ps            25.1 ps
hold buffers                     3.05%            3.20%
SLVT share                       4.73%            5.23%
starting utilization             53.99%           53.97%
placed cells                     52,779           52,951
power at the workload            106.6 mW         106.6 mW (estimate)
rtl check                        fail             pass
================================ ================ ================

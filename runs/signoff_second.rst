Second whole sign-off run
=========================

``make signoff SIGNOFF_RUN_ARGS=--record`` rebuilt the layout of commit cb4987c from an empty
flow folder on four threads and ran the whole sign-off and the project's own checks. It was
the first run with the bank row on the M5 tracks, the table-entry read as a mux and the bench
that passes from random starts. The sign-off command failed two of 31 checks, and every own
check was met (42 items).

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 24 pins over; worst rebuffer576/A 0.3774 ns (at most 0.32), rebuffer575/A 0.3774 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.0513 % (at most 3), 21.4 mV at u_fifo_gfx.g_bank[2].u_ram.u_macro (180.274, 62.304)
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF FAIL echizen_pip (not signed off): 26 passed; failed: ir, electrical

The RTL check, which had failed on nine registers of ``u_rgb2ycc`` and then stopped on the
retimed list, passed once the buffer selector no longer read past the end of its 7-entry
table. The same change took CI's equivalence check from no answer after 17 minutes to a
proof in 20 s.

Slew
----

All 24 pins lie on the ``scan_en`` buffer tree (``net515`` drives the SE pins of a group of
scan flops). The functional constraints held ``scan_en`` at 0 by case analysis, so the timer
gave those nets no slew and no repair stage buffered them, while sign-off measures the slew
of every net. The case analysis is removed again, as it stood before the crossings work, and
sign-off still takes ``scan_en`` as 0 for its crossing search through the inserted-port entry.
The routed repair also takes the 20% slew and load margin of the earlier stages now.

IR drop
-------

The drop map of the run (worst drop per 20 um square, mV, north at the top) shows the banks and
the output macro above the rest of the die, and the east half above the west:

.. code-block:: text

   y 80   2.2  2.8  4.2  8.9  9.5  9.9  9.6 11.6 12.4 13.1
   y 60   2.4  3.2  5.4 15.4 14.6 17.3 18.0 20.1 16.3 21.4
   y 40   2.6  2.8  4.9  8.0  8.6  8.6  8.8  9.6 11.7 17.9
   y 20   2.4  2.8  3.5  5.8  6.8  6.6  6.6  7.1  9.4 19.7
   y  0   2.3  2.2  1.9  1.7  2.4  2.3  2.5  2.9  5.9  9.3

The register files draw 88 mW of the 107 mW at the workload (their Liberty power and the
specification's allocation), through M4 rails that reach the grid only where an M5 strap of
the core grid crosses them, one or two pairs a bank at the 5.4 um pitch. Each macro now gets
M5 straps of its own at 2.16 um, and the M8 and M9 supply straps stand 10.8 um apart instead of
21.6 um.

================ ============ =========
figure           this run     limit
================ ============ =========
setup slack SS   +41.0 ps     0
hold slack FF    +15.1 ps     0
VDD drop         3.05%        3%
VSS drop         2.91%        3%
slew over limit  24 pins      0
placed cells     52,968
power            106.6 mW     (estimate)
================ ============ =========

Power and IR drop rest on the register files' typical-only views and are estimates.

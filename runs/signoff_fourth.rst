Fourth whole sign-off run
=========================

``make signoff SIGNOFF_RUN_ARGS=--record`` rebuilt commit c059510 from an empty flow folder on
four threads, without the macro grid's own M5 straps and with the M8 and M9 straps at 10.8 um,
and with the decoder agent that judges no bundle in a fabric reset. It took about 8 minutes
to rebuild and 10 minutes of sign-off. The command passed 27 of the 28 checks that apply, and
all 42 items of the own checks were met.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.2363 % (at most 3), 15.7 mV at u_out_fifo.u_ram.u_macro (192.758, 22.56)
           drop/VSS: 2.1127 % (at most 3), 14.8 mV at u_out_fifo.u_ram.u_macro (192.758, 22.56)
   FAIL  rtl          5 of 6 items passed
           fail registers: 14 of 11200 registers' next states differ from the RTL: u_rgb2ycc.sums[1][15], ...
   SIGNOFF FAIL echizen_pip (not signed off): 27 passed; failed: rtl
   own checks: 42 met, 0 missed and listed in signoff/pending

Halving the M8 and M9 pitch alone took the VDD drop from 3.05% to 2.24%, and the VSS drop is
back at 2.11% without the macro straps that had cut the core rails in the halo.

The RTL check pairs the recoded sum and product bits of the colour converter's Cb row
differently from the RTL, as in the third run. The second run, from the same RTL under the
earlier constraints, passed it. CI's equivalence check proves the placed netlist equal to the
RTL and the sign-off equivalence check passes, so the miss stands in ``signoff/pending`` until
the pairing is found. The ``--record`` option of this run wrote ``runs/signoff.csv``.

================================ ============
figure                           this run
================================ ============
setup slack, SS (func)           +32.9 ps
hold slack, worst (shift, FF)    +8.9 ps
VDD / VSS drop                   2.24% / 2.11%
clk_core insertion, latest, SS   213 ps
clk_core skew outside groups     52 ps
hold buffers                     3.05%
SLVT share                       4.73%
placed cells                     52,779
power at the workload            106.6 mW (estimate)
================================ ============

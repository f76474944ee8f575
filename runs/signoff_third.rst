Third whole sign-off run
========================

``make signoff SIGNOFF_RUN_ARGS=--record`` rebuilt commit 033a26b from an empty flow folder:
the slew and load margin in the routed repair, ``scan_en`` free in functional mode again, M5
straps of each macro's own at 2.16 um, and M8 and M9 straps at 10.8 um. The slew check now
passes, and the VDD drop fell from 3.05% to 1.68%. Three checks failed, and every own check
was met.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  ir           1 of 2 items passed
           pass drop/VDD: 1.6793 % (at most 3), 11.8 mV at u_out_fifo.u_ram.u_macro (192.758, 22.56)
           fail drop/VSS: 27.973 % (at most 3), 196 mV at macro_clock6944 (132.354, 81)
   FAIL  gatesim      13 of 22 items passed
           fail synth/test=fastpix: fails from seed3: ... 3.4 ns BENCH ERROR decoder 0 rel_base moved
                from 8ff1c239bf to 55675f9397 before rel_ack
   FAIL  rtl          5 of 6 items passed
           fail registers: 14 of 11200 registers' next states differ from the RTL: u_rgb2ycc.sums[1][15], ...
           note: 14 registers of the final netlist have no partner: u_rgb2ycc.products[1][0][15], ...

- The VSS drop sits at one clock buffer on the top edge of the banks' halo. The macro grid
  with straps of its own cuts the core rails and straps inside the halo, and this cell's row
  reached VSS only through a long rail. The macro straps were taken out again for the next
  run, which keeps the M8 and M9 pitch; a macro grid that leaves the core rails whole in the
  halo would keep the lower VDD drop and was not tried.
- The gate-level runs of the synthesized netlist failed from the third random start before
  the fabric reset had acted: the start state raised ``rel_req`` and the decoder agent held
  ``rel_base`` to it. The agent now judges no bundle that it sees in a fabric reset.
- The RTL check paired the registers of the colour converter's Cb row differently from the
  second run, on a netlist that synthesis made from the same RTL under a different SDC. The
  equivalence check of CI proves the placed netlist equal to the RTL, and the sign-off
  equivalence check (final against synthesized netlist) passes, so the miss is the pairing
  of recoded sum and product bits. It stays open in ``signoff/pending``.

=============================== ============ ============ ============
figure                          second run   third run    limit
=============================== ============ ============ ============
setup slack, SS                 +41.0 ps     +58.9 ps     0
hold slack, worst corner        +15.1 ps     +15.4 ps     0
VDD drop                        3.05%        1.68%        3%
VSS drop                        2.91%        27.97%       3%
pins over the slew limit        24           0            0
clk_core insertion, latest, SS  206 ps       216 ps       350 ps
clk_core skew outside groups    27 ps        50 ps        80 ps
hold buffers                    3.19%        2.82%        under 10%
SLVT share                      5.74%        5.81%        35%
placed cells                    52,968       52,598
=============================== ============ ============ ============

First sign-off runs on the routed layout
========================================

Two runs of the sign-off command decided the work of the first routed layouts. Both used the
flow of the time on four threads (``make views``), with no clk_core skew group.

Whole run on the first route
----------------------------

The whole run (``signoff run signoff/echizen_pip.toml``) on the layout of commit 33ce5db took
23 minutes. It failed eight checks. Timing, equivalence, crossings, clocks, the grid and the
constraints passed. The failures and what followed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 15 shorts: VDD to VSS to _4056_ to net1410, ...
   FAIL  routing      4 of 27 items passed
           fail rules/Lef58EolKeepOut/M4: 244 ...: VDD and net1410 at 174.639 66.576 um, ...
   FAIL  drc          3 of 6 items passed
           fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (126.01, 60.60) ...
   FAIL  gatesim      10 of 22 items passed
           fail final/test=workload: ... BENCH ERROR scan_out 86 is not low
           fail synth/test=resets: fails from seed1, seed3, ones
   ERROR power        the workload test=workload fails on the final netlist
   FAIL  rtl          5 of 6 items passed
           fail registers: 9 of 11205 registers' next states differ from the RTL: u_rgb2ycc.sums[2][14], ...
   ERROR record       runs/signoff.csv has no row for echizen_pip

- LVS, routing and DRC came from the router's violations at five bank pin edges. The cause was
  the position of the bank row against the M5 tracks, and the fix is in the routing record of
  this folder (1,350 violations to none).
- On the final netlist every bench run stopped at 0.9 ns on ``scan_out``, which the bench
  required low while the chains are stitched. The bench now leaves ``scan_out`` free, and the
  interface specification says that it shows the last flop of each chain. Power and IR drop
  rest on the workload run and could not run.
- The resets run failed from random start states, on the RTL as well. The bench's model held
  a frame that the block never received, and the bench was mended.
- The RTL check found registers of ``u_rgb2ycc`` and ``u_blend`` without a partner, whose low
  bits synthesis had dropped as constant or duplicate. The equivalence check of the placed
  netlist against the RTL proves both units, so they are listed under ``[[retimed]]``.

Layout and timing checks after the routing fix
----------------------------------------------

The layout of commit 8853356, with the bank row on the M5 tracks, was checked with
``--only`` on every layout, timing and logic check that needs no simulation (16 minutes).
All 19 passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
   PASS  clocks       13 of 13 items passed
   figures: setup_slack_ns=0.035939 hold_slack_ns=0.011935 cell_area_um2=8142.2 core_area_um2=19006

======================== ================== ==================
figure                   first route        after the fix
======================== ================== ==================
router violations        1,350              0
setup slack (ns)         +0.0387            +0.0359
hold slack (ns)          +0.0016            +0.0119
LVS shorts               15                 0
DRC rules failed         3                  0
======================== ================== ==================

The DRC deck ran on a sample of 44 of the 220 windows, as the command chooses. Gatesim, power,
IR drop, the RTL check and the record were not part of this run.

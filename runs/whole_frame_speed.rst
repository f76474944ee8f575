Whole-frame run time
====================

``make whole-frame`` simulates one whole 3840x2160 frame of the workload scene on the RTL from a random
two-state start (verification notes, section Whole frame). It took 1,815 s and 1,782 s in release 1.3 and
4,760 s and 4,975 s in release 2.0, whose RTL (commit e2c72a2) added 42 clock gates to the two
configuration-copy gates. The limit was 5,400 s. This record gives the cause, the fix and the runs that
show the fix keeps the check.

Cause
-----

Every clock gate in the RTL is an instance of the kit's ``ICGx1_ASAP7_75t_R`` or ``ICGx4_ASAP7_75t_R``,
and the run took their models from the kit's sequential cell file. That model builds the latch from a
primitive table (UDP) behind an inverter, delays ``CLK``, ``ENA`` and ``SE`` into copies for its timing
checks, and carries eight setup-hold and three width checks. The simulator keeps a two-state part at its
plain, slow pace when any cell in it has a UDP or a specify block. Release 1.3's two copy gates already put
the run at that pace, and release 2.0's 44 gates add their own work at every edge of the clock they gate.

Each gate sees every edge of its ungated clock. From 60 us to 200 us of the run, the nets inside the 44
kit gates changed 32,237,216 times, 10,358,320 of them on ``CLK`` and as many on each of the delayed copy
and the inverted clock, while the gated clocks pulsed only 245,942 times. The bench's model (below) had
10,866,066 changes in the same window.

The first 2 ms of the frame run at 1.0 ns, each run on a core of its own with up to four side by side,
took these times, build included (under 0.2 s):

=====================  ==========================================  ============  =========
RTL                    clock-gate models                           pace          seconds
=====================  ==========================================  ============  =========
release 1.3, ee9a173   kit's                                       slow          55.0
release 1.3, ee9a173   bench's                                     fast          3.1
release 2.0, e2c72a2   kit's                                       slow          158.8
release 2.0, e2c72a2   kit's, specify blocks off                   slow          128.4
release 2.0, e2c72a2   kit's, the simulator's trial fast forms     fast, trial   78.9
release 2.0, e2c72a2   kit's, four states (not the check's form)   four-state    34.7
release 2.0, e2c72a2   behavioural latch in a UDP, no specify      slow          76.6
release 2.0, e2c72a2   behavioural latch, one zero-delay path      slow          86.3
release 2.0, e2c72a2   bench's                                     fast          5.1
=====================  ==========================================  ============  =========

Release 2.0 on the kit's models is 2.9 times release 1.3 here, close to the 2.6 of the whole runs. A UDP
alone or a specify block alone holds the run at the slow pace, and there the gates cost 1.4 to 1.6 times
release 1.3 even with a cheap latch. The kit's extra nets and timing checks bring that to 2.9. At the fast
pace the gates cost 1.6 times (5.1 s against 3.1 s).

Fix
---

``bench/clock_gate_cells.v`` models the two cells with the same function and neither a UDP nor a specify
block: a latch that is transparent while ``CLK`` is low, and ``GCLK`` equal to ``CLK`` and the latched
``ENA`` or ``SE``. The whole-frame run lists it in place of the kit's cell file (``WHOLE_FRAME_CELLS`` in
``flow/back_end.mk``, with ``scripts/whole_frame`` taking a file or the kit's folder), so the simulator
runs the design at its fast two-state pace. The RTL, the bench, the random two-state start and the three
checked rows are unchanged. The run repeats the simulator's note on its pace, and its limit
(``WHOLE_FRAME_SECONDS``) is now 900 s, eleven times the slower grade's run.

Results
-------

``make whole-frame`` and ``make whole-frame GRADE=1200`` from an export of commit 1fa02af, ``CPUS=0-3``,
three or four runs side by side on cores 0 to 3:

========  ==================  ==============  =======================================================
grade     release 2.0 (O, Q)  commit 1fa02af  folder
========  ==================  ==============  =======================================================
1.0 GHz   4,760 s             66 s            ``/var/cache/echizen_pip/wf_flow/own/whole_frame``
1.2 GHz   4,975 s             81 s            ``/var/cache/echizen_pip/wf_flow_1200/own/whole_frame``
========  ==================  ==============  =======================================================

.. code-block:: text

   whole_frame/frame  pass  frame 5, clk_core 1.0000 ns for 1.0 ns, 0 bench errors, simulator status 0 after 66 s
   whole_frame/pixels  pass  8294400 of 8294400 pixels checked against the model, 0 pairs differ, status packet counts 8294400 pixels
   whole_frame/cycles  pass  8298720 active cycles in the frame's status packet, goal at most 8300000, underflow 0 restart 0

   whole_frame/frame  pass  frame 5, clk_core 0.8330 ns for 0.833333 ns, 0 bench errors, simulator status 0 after 81 s
   whole_frame/pixels  pass  8294400 of 8294400 pixels checked against the model, 0 pairs differ, status packet counts 8294400 pixels
   whole_frame/cycles  pass  8298720 active cycles in the frame's status packet, goal at most 8300000, underflow 0 restart 0

The same export on the kit's models (``WHOLE_FRAME_CELLS`` set to the kit's folder of cell models, and
limits of 5,400 s and 7,200 s), started beside the runs above, passed with the same three rows after
4,668 s and 5,067 s (folders ``/var/cache/echizen_pip/wf_flow_kit`` and ``wf_flow_kit_1200``):

=========  =============  ==============  ======
grade      kit's models   bench's models  ratio
=========  =============  ==============  ======
1.0 GHz    4,668 s        66 s            71
1.2 GHz    5,067 s        81 s            63
=========  =============  ==============  ======

Same results
------------

The bench's models were compared with the kit's on the same sources and start seed:

- The workload run (``+test=workload``) at 1.0 ns and at 0.833333 ns printed the same 15 lines with
  either model, and the same 100 lines at 1.0 ns with ``+debug``, which adds every status packet, release
  and the port activity every 20 us. It took 57.0 s and 70.7 s on the kit's models, 3.2 s and 2.7 s on
  the bench's.
- The start state: all 2,105 signals of the design and bench that both dumps hold, and the latch and
  gated clock of each of the 44 gates, had the same values at time 0.
- The first 200 us of the frame run: the value changes of the 2,106 signals in both dumps, every port,
  register and gated clock of the design and the bench's own signals, were the same, 72,592,522 in all,
  each at the same time.
- The whole frame: both grades' logs equal those of the kit's models from the same export line for line,
  but for the simulator's note on its pace, and those of the release 2.0 runs but for that note and the
  source paths in the compile warnings.

.. code-block:: text

   FIGURE frame_cycles 8298720
    770483.1 ns workload: SLVERR and DECERR counts checked in 6 status packets over 0 such beats
    770483.1 ns workload: 7 vsync events, 230400 pixels checked, 1 notes, 0 errors
   BENCH PASS

   66140788.1 ns frame: frame 5 done, 8294400 pixels checked, 0 pairs differ
   FRAME status_pixels 8294400
   FRAME active_cycles 8298720
   66140851.9 ns frame: 5 vsync events, 24883200 pixels checked, 1 notes, 0 errors
   BENCH PASS

Planted fault
-------------

Bit 21 of ``u_issue.pixel_count`` was held at 0 in a copy of the RTL, as release 1.2 planted it
(``runs/whole_frame.rst``), and ``make whole-frame WHOLE_FRAME_RTL=COPY`` was run at both grades with the
bench's models (folders ``/var/cache/echizen_pip/wf_flow_fault`` and ``wf_flow_fault_1200``). Both failed
as the check did in release 1.2:

.. code-block:: text

   66140850.6 ns BENCH ERROR status frame 5 issued 2002944 pixels, expected 8294400
   BENCH FAIL
   whole_frame/frame  fail  frame 5, clk_core 1.0000 ns for 1.0 ns, 1 bench errors, simulator status 0 after 68 s
   whole_frame/pixels  fail  8294400 of 8294400 pixels checked against the model, 0 pairs differ, status packet counts 2002944 pixels
   whole_frame/cycles  pass  8298720 active cycles in the frame's status packet, goal at most 8300000, underflow 0 restart 0
   make: *** [flow/back_end.mk:119: whole-frame] Error 1

The 1.2 GHz run failed with the same bench error and pixel count after 94 s.

Not checked
-----------

- The bench's models do not treat unknown values as the kit's do (an unknown ``CLK`` holds their latch
  instead of making it unknown), so they fit only the two-state run. The four-state bench runs, the
  gate-level simulations and the gate-rate run keep the kit's models.
- The kit's timing checks no longer run in the whole frame. Their limits are 0, and the release 2.0 runs
  reported no violation.
- The simulator calls its fast two-state pace a trial. It matched the slow pace in every comparison
  above, which covers the workload run, the first 200 us and the whole frame from one seed, and no
  other bench run.
- The register-file arrays were not in the dumps. Their contents show only through the pixels.
- The compiled form of the simulator was not tried on the whole frame.

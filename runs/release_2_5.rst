Release 2.5
===========

Release 2.5 mends three faults of release 2.4's RTL, each shown at the ports with legal input at the
rated clocks, and lays out every level anew from the mended sources: ``echizen_pip`` (1.0 GHz),
``echizen_pip_1200`` and the compact derivative ``echizen_pip_compact``. It also states a limit of the
decoder ports that the interface left open. Nothing changes at the ports, and every level keeps
release 2.1's pin places.

Run L5, ``make signoff`` with ``--record`` from one clean checkout of commit 25ba308, laid out the three
levels. It failed: its faults check could not apply two older fault patches whose lines the mends had
moved, and the 1.2 GHz grade missed its starting utilization with the spare cells. Commit bee6e3e
carries the patches onto the current lines (run P2), and the sign-off command at that commit ended
SIGNOFF PASS on each of L5's layouts (runs F1 to F3). Those runs are not one ``make signoff`` from a
clean checkout, so release 2.5 is not signed off (``runs/release_2_6.rst``).

The three faults
----------------

=====  ==================================================  ============================================  ===============
fault  case at the ports                                   mend (commit)                                 bench phase
=====  ==================================================  ============================================  ===============
1      the frame after a frame without active lines        the read pointers move to the frame marks     ``blankframe``
       missed its line start at a memory latency of        once every plane has marked the next frame    (run
       80 ns, and stalled at 2 to 12 clk_fab cycles        and no line is in progress (492a0f1)          ``decoders``)
       (936 active cycles for 888 pixels, against 912)
2      a ``rst_core_n`` just before a vsync event made     the reset clears the snapshot with the        ``coreedge``
       that frame's packet carry the figures of the        toggle, the fabric takes no figures while     (run
       frame before, at one parity of the count of         it sees the core in reset, and the core       ``coresweep``)
       events                                              takes no event or line request while either
                                                           it or the display side is in reset (492a0f1,
                                                           ea8c4c0)
3      with frames shorter than 5.1 us, a 10 us            the fabric takes 0 and 0 at once for a        ``restartcfg``
       ``rst_core_n`` made status packets be skipped       packet wanted while the core is in reset or   (run ``resets``)
       while the sink took every beat at once              up to 63 clk_fab cycles after (ea8c4c0)
=====  ==================================================  ============================================  ===============

The first commit alone left the figures of a cut frame to the count of events after the event, since
a reset after the fabric had taken them still changed the toggle at one parity, and the fabric took
the cleared snapshot over them until the packet's load. The second commit gates the fabric's take with
the core's reset flag, which crosses in two flops like the toggle and changes a clk_core cycle ahead
of it.

Bench runs
----------

Each is the sign-off command's bench check (``--only bench``) at both grades unless noted.

====  ==========================================  ================================================================
run   sources                                     result
====  ==========================================  ================================================================
M1    492a0f1, first mends, release 2.4's bench   17 of 17 at both grades; the twelve runs took 74 s and 57 s
M2    an uncommitted step toward ea8c4c0          ``coresweep`` failed at both grades
M3    ea8c4c0, release 2.4's bench                16 of 17 at both grades: ``coresweep`` found the figures kept at
                                                  every step of cycles 18 to 38, so its sweep never crossed
M4    0281286 (unmended) with the new phases      ``decoders``, ``resets`` and ``coresweep`` failed, nine passed
M5    5cf238d, mends and new phases               17 of 17 at both grades; 67 s and 85 s for the twelve runs
M6    ea8c4c0, a scratch sweep outside the bench  see below
P2    bee6e3e with one carried fault planted      ``mark_ignored`` failed ``decoders``; ``core_reset_ignored``
                                                  failed ``coresweep`` and ``minreset`` (1.0 GHz)
M7    8112aa2, a scratch test in a copy           all three planes at clk_pix 297 MHz, eight frames, seed 1:
                                                  whole at ``LINE_LEAD`` 8 (1.0 GHz) and 7 (1.2 GHz), fill at 7
                                                  and 6
====  ==========================================  ================================================================

Lines of M4::

   decoders:  BENCH ERROR blankframe: status frame 69 after the frame without active lines has base 017400bba0, 0 pixels in 37 active cycles and underflow 1, expected base 017400bba0, 1024 pixels and no underflow
   decoders:  BENCH ERROR blankframe: status frame 91 counts 920 active cycles for 888 pixels in 12 lines, expected 888 to 912
   resets:    BENCH ERROR restartcfg: 5 status packets skipped in and after the 10 us rst_core_n, with m_axis_stat_tready high throughout
   coresweep: BENCH ERROR coreedge: status frame 158 reports 512 pixels in 528 active cycles, the figures of the frame before, expected 448 pixels or neither figure

M6 held ``rst_core_n`` for 64 cycles, and in another pass ``rst_pix_n`` for 32, from each 250 ps step
between 3 ns before and 15 ns after the clk_pix edge that begins pair clock 0 of line ``v_sync_start``,
each step at both values of the figures' toggle, at three seeds. No packet carried anything other than
its own figures or 0 and 0. A ``rst_pix_n`` left the own figures at every step from 1.75 ns before the
edge, and one that began 2 to 3 ns before it stopped the event.

=========  =====================================  ==========================================
grade      last 0 and 0 after ``rst_core_n``      own figures at every later step from
=========  =====================================  ==========================================
1.0 GHz    +2.00 ns (seeds 2, 3: +3.00, +3.50)    +2.25 ns (+3.25, +3.75)
1.2 GHz    +4.00 ns (seeds 2, 3: +3.75, +4.00)    +4.25 ns (+4.00, +4.25)
=========  =====================================  ==========================================

At 1.0 GHz every step gave the same outcome at both toggle values. At 1.2 GHz four or five steps a seed
between +2.75 and +4.0 ns differed between their two runs, which fall on different frames, and a model
of the clk_core and clk_fab edge times alone predicted all 146 outcomes of each seed, so the difference
is read as clock phase. That model puts the latest 0 and 0 at about 5.2 ns, so *ECHIZEN-PIP interface*,
Status stream, gives 2 ns and 6 ns.

Layouts
-------

Run P1 laid out the three levels from a clean checkout of ea8c4c0 at four layout threads in 8 to 10
minutes each, side by side, and the sign-off command's layout and timing checks passed at both grades
(21 checks each, bench-based checks not run): setup +42.4 ps and hold +14.5 ps at 1.0 GHz. Run L5
built the same three final DEFs byte for byte, which ``runs/final_def.sha256`` now holds.

Run L5
------

L5 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from one clean checkout of commit 25ba308, with a
monitor of free space and memory every 30 s. Cores 0 to 8 ran the 1.0 GHz layout and sign-off, and cores
9 to 14 the derivative's layout and the 1.2 GHz level.

==============================  =====  ========  ====  ===============================================
node                            cores  ended     exit  result
==============================  =====  ========  ====  ===============================================
1.0 GHz layout and views        0-8    17:21:57  0     final DEF equals run P1's
derivative layout and views     9-14   17:23:43  0     final DEF equals run P1's
``echizen_pip``                 0-8    18:31:02  2     SIGNOFF FAIL, 28 passed, faults failed; own items
                                                       89 of 89 met
``echizen_pip_1200``            9-14   18:49:23  2     sign-off run stopped in its faults check; own
                                                       items 87 of 88 met
``echizen_pip_compact``         0-8    18:32     \-    stopped at its start, for run F3
==============================  =====  ========  ====  ===============================================

The 1.0 GHz sign-off run passed 28 checks and failed one::

   ERROR faults       34 of 36 items passed, 1765 s
           error mark_ignored: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file rtl/pix_issue.sv.rej
           error core_reset_ignored: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file rtl/cfg_regs.sv.rej

Once the 1.0 GHz run had shown the cause, the 1.2 GHz sign-off run was stopped in the same check to
free its cores, and the derivative's node was stopped as it started. The 1.2 GHz level's own checks
then ran to their end, and ``make signoff`` exited 2. The one own item missed is the 1.2 GHz grade's
starting utilization with the spare cells counted::

   echizen_pip_1200/check_targets/start_utilization_spares  55.11% of 18985.0 um2 with 754 spare cells of 81.88 um2, target 54% within one point

It was 54.93% in release 2.4. Without the spares it is 54.68%, within its target, and the 1.0 GHz
grade is at 54.15% and 54.58%. The mends add about 34 um2 of cells at 1.2 GHz, on the outline that is
frozen for pin compatibility since release 2.1 and with the spare plan of that release. Release 2.6's
run U1 found that little of it lies in the reset of the 64-bit snapshot of the figures. Release 2.5
made neither fewer spares nor a new outline, and kept the item in ``signoff/pending``.

The three final DEFs equal those of run P1. The 1.0 GHz mutant check caught 27 of 30 (90%) and 17 of
20 (85%), with one new survivor that is equivalent at the ports (*ECHIZEN-PIP verification*, Fetch
ahead and core-reset figures). The whole-frame runs took 210 and 240 s. The least memory available
was 8.2 GB and the least free space 59 GB.

Final runs
----------

F1 and F2 are ``signoff run --record`` of the two grades at commit bee6e3e on copies of L5's build
folders, on cores 0 to 8 one after the other. F3 is ``make signoff DERIVATIVE=compact`` with
``--record`` on a copy of L5's derivative layout, on cores 9 to 14, which runs the sign-off command and
the derivative's own checks.

The runs ended at 19:43 (F1, started 18:35), 20:52 (F2, started 19:43) and 20:32 (F3, started 18:49),
each with exit status 0, and the derivative's own checks met 88 of 88 items. The three mutant checks
left the same six survivors. The rtl checks left 295 (1.0 GHz), 294 (1.2 GHz) and 446 (derivative)
of 36,189 compare points to random cycles. The grades' own items are L5's on the same layouts, and
their timing tables were written from the reports of F1 and F2.

The runs' last lines::

   SIGNOFF PASS echizen_pip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS echizen_pip_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS echizen_pip_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

==== =========================== ================================================================
run  level                       result
==== =========================== ================================================================
F1   ``echizen_pip``             PASS, 29 passed; setup +42.4 ps, hold +14.5 ps, 46.9 mW
F2   ``echizen_pip_1200``        PASS, 29 passed; setup +36.1 ps, hold +14.3 ps, 48.2 mW
F3   ``echizen_pip_compact``     PASS, 30 passed; setup +36.1 ps, hold +9.1 ps, 47.2 mW
==== =========================== ================================================================

Each run caught 36 of 36 faults and 90% and 85% of the mutants, and its bench passed 12 of 12 runs with
99.5% of lines and 99.0% of branches. The workload frame took 8,298,720 active cycles at every level.

Left open
---------

- The 1.2 GHz grade's starting utilization with its spare cells, 55.11% against 54% within one point,
  stays in ``signoff/pending``. One attempt, this layout, has been made against it.
- ``coresweep`` passes on the unmended RTL, meets one value of the figures' toggle at every step, and
  cannot tell an earlier frame's figures from the own ones, so ``coreedge`` alone catches fault 2, at
  one step of 32. The bench checks neither bound of the interface's 2 ns and 6 ns, which rest on M6,
  and judges no packet after a ``rst_pix_n`` near the event.
- ``blankframe`` checks at most two active cycles a line, with graphics alone, at one line lead, and
  changes only ``V_TIMING``. M7 tried the least ``LINE_LEAD`` at one seed and one clk_pix phase.
- The bench's twelve runs take 66 to 85 s of simulation, over the sign-off command's 40 s.
- A sweep of ``coresweep`` in 0.5 ns steps from 1 ns before to 8 ns after the event, which met both
  toggle values, was tried and not taken into the bench, since it passed on the unmended RTL too.
- Not run in this release: ``.ci/run`` on a free machine, release runs (``--release``), the retired
  ECO flow.

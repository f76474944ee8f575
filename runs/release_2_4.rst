Release 2.4
===========

Release 2.4 mends four faults of the RTL against *ECHIZEN-PIP interface*, each shown at the ports
with legal input, and lays out every level anew from the mended sources, with the discarded-packet
flag folded into them. The levels are ``echizen_pip`` (1.0 GHz), ``echizen_pip_1200`` and the compact
derivative ``echizen_pip_compact``; the metal ECO levels of release 2.2 retire, since a logic fix of
a made layout goes into its spares alone. Plain ``make signoff`` builds and signs off the three
levels side by side from one clean checkout.

Run L4, ``make signoff`` with ``--record`` from one clean checkout of commit 5f68bdf, signed off
all three levels, with every level's pins at release 2.1's places. Its build, run L3, had signed off
both grades of an earlier commit, but the derivative's frozen check showed that the grades' pins had
moved against release 2.1; commit 2bdbb89 places every level's pins from release 2.1's floorplan
(trial T2). The earlier builds of this release's work, L1 and L2 of commits 8d9c5f1 and 8b2bd2f,
rebuilt the five levels of the unmended sources and are kept at the end.

The four faults
---------------

=====  =================================================  ==========================================  ===========
fault  case at the ports                                  mend (commit)                               bench phase
=====  =================================================  ==========================================  ===========
1      after a timing change whose next vsync event       at ``frame_go`` each fetch engine waits     ``modechange``
       comes with no active line, or a change to a        for the last frame's owed beats, marks the  (run
       taller mode, every later frame showed the          frame's first entry and sends it across on  ``decoders``)
       previous frame's pixels                            a toggle; the pixel issue starts the
                                                          frame's first line there (10ce709)
2      a push whose ``push_ack`` rose at the third or     the table keeps the entries written before  ``pushedge``
       fourth clk_fab edge after the event's clk_pix      the event's own cycle and flushes or        (run ``seek``)
       edge was flushed and could be selected at that     selects only those (0106795)
       event
3      an odd inset ``win_x`` or ``win_w`` moved the      the window unit clears bit 0 of both        ``oddwin``
       border and corners by a column                     (e50dde7)                                   (run ``chroma``)
4      settings applied during ``rst_core_n`` reached     one copy toggle a domain; the display       ``restartcfg``
       the display when the restart ended, and the        loads its copy in vertical blanking         (run ``resets``)
       restart's reload landed in an active line          (c72609f)
=====  =================================================  ==========================================  ===========

The design check allows twelve bench runs, and the bench has twelve, so each phase runs at the end
of a run (commit 77b16ca) and alone as ``+test=NAME`` at the rated clocks.

- Run B1, the bench check on commit e9a149a with the phases, on the sources and on the patched copy
  of the ECO levels: the four host runs failed, the other eight passed. Excerpts::

    decoders: BENCH ERROR pair 0 line 0 of frame 34 is 9014f5ced939a54, expected 46ebc6e23f7956e
    seek:     BENCH ERROR pushedge: push_ack at clk_fab edge 3, in or after the event's cycle, yet the block released the entry at the event
    chroma:   BENCH ERROR pair 5 line 1 of frame 30 is 6f0689618213e25, expected 71c8398da71aa4c
    resets:   BENCH ERROR restartcfg: pixels ff40100ffd00403 in the reset, expected the new fill colour 00300801

  The ``pushedge`` sweep showed pushes acknowledged at the third or fourth edge released by the
  flush and those at the fifth or later kept. The host runs failed with seeds 2 and 3 too.
- Run B2, the same on the mended RTL: 12 of 12 runs passed (17 of 17 items) on the sources and on the
  patched copy; the four host runs also passed with seeds 2 to 5. The phases took about 2.1 s
  (``modechange``), 8.5 s (``pushedge``), 1.6 s (``oddwin``) and 1.6 s (``restartcfg``) alone in
  Verilator, and the twelve runs 63 s against 46 s before.

What the phases do not check: the frame of a mode change itself, the main and inset FIFOs in a mode
change, a push step that meets a close clock crossing, odd windows of the main and graphics planes,
a restart's reload that brings other settings than the copy, and the reset totals after ``rst_fab_n``
alone. ``restartcfg`` allows one or two status packets to be skipped during a 10 us core reset,
which the interface does not allow; that is open (*ECHIZEN-PIP design review*, row 84).

At the 1.0 GHz grade the mended RTL synthesized to 44,672 cells and 11,322 registers in 10,175.0 um2,
against 44,967, 11,225 and 10,180.9 at e9a149a, without the flag. The workload frame keeps 8,298,720
active cycles, and the read address to the output FIFO keeps 13 cycles.

The flag in the sources
-----------------------

Commit 3209e8f applies the flag's patches of ``eco/`` to ``rtl/``, ``tb/``, ``model/`` and ``bench/``
with no fuzz, so the sources equal the patched copy that the ECO levels and the derivative read. The
faults file of every level holds 28 faults: the level's 18, taken from their copies retargeted to
the patched copy, and the flag's 10, each with its paths moved to ``rtl/``; each applies with no
offset or fuzz. ``eco/`` stays in the tree outside the build and CI; its flow runs at commit
e9a149a. On this machine its changed-points step ended undecided there, twice (no relation between
the registers found), where it had listed the flag's points in release 2.2 and in L1.

Trial T1
--------

T1 laid out the three levels from the mended sources with the flag folded in, at four layout
threads, side by side, and ran a partial sign-off of the 1.0 GHz level. Its tree had the layout
sources of commit 9417a23 (RTL, constraints and flow) but not yet the bench phases.

==========================  =============  ================  ================  =====================
level                       cores, time    setup SS (func)   hold FF (func)    final DEF sha256
==========================  =============  ================  ================  =====================
``echizen_pip``             4, 506 s       +33.9 ps          +15.3 ps          ``c8f576a6...``
``echizen_pip_1200``        3, 573 s       +40.0 ps          +16.0 ps          ``ff65acfd...``
``echizen_pip_compact``     3, 554 s       +30.4 ps          +15.0 ps          ``b4c3c942...``
==========================  =============  ================  ================  =====================

The figures are the layout tool's, after the routed repair. Each router left 0 violations.
``runs/final_def.sha256`` takes the three checksums as the reference of later rebuilds. The partial
sign-off of ``echizen_pip`` passed design, size, structure, equiv, crossings (with the new toggles
and pointers of the copies and the frame marks listed), parasitics, electrical, slack, corners and
rtl; it was stopped before clocks, sdc, constrained and exceptions ended, to free the cores for L3.

Faults that undo the mends
--------------------------

Each probe is the bench check (``signoff run --only bench``) of a clone of the sources with one
planted fault that undoes a mend, at commit b6cf10d's bench for P1 to P4 and with the extended
``restartcfg`` for P5:

=====  ================  ======================================  ==================================
run    fault             result                                  failing run and line
=====  ================  ======================================  ==================================
P1     ``mark_ignored``  FAIL, 16 of 17 items                    ``decoders``: pair 0 line 0 of
                                                                 frame 34 is 9014f5ced939a54,
                                                                 expected 46ebc6e23f7956e
P2     ``entry_fresh``   FAIL, 16 of 17 items                    ``seek``: decoder 0 release of
                                                                 002c017f60 that no vsync event
                                                                 called for
P3     ``window_bit0``   FAIL, 16 of 17 items                    ``chroma``: pair 5 line 1 of frame
                                                                 30 is 6f0689618213e25, expected
                                                                 71c8398da71aa4c
P4     ``copy_anytime``  PASS, 17 of 17 items: every run passed  none
P5     ``copy_anytime``  FAIL, 16 of 17 items                    ``resets``: the display left the
                                                                 70x14 timing at pair clock 40 of
                                                                 active line 3
=====  ================  ======================================  ==================================

P4 showed that no run checked where a display copy lands. ``restartcfg`` then gained three
``rst_fab_n`` alone, each asserted at pair clock 20 of active line 2 of a 70x14 mode: the frame in
progress must keep its timing to the end of its eight active lines, the line in progress must run
40 active pairs, and the reset totals (2200 pair clocks a line, 1920 active pairs) must follow within
two frames. With the fault the display left the mode in active line 3 (P5); on the clean sources
the bench passed 17 of 17 items at both grades (run B3), with the reset totals starting at pair
clock 1 or 5 of line 8, the first blanking line. Run ``resets`` simulates 316 us instead of 175 us.
The four faults are in ``signoff/echizen_pip.faults.toml`` from commit 9a9aa86, after L3's commit.

Run L3
------

L3 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from one clean checkout of commit b6cf10d in the
machine's cache folder, beside the locked limits, started by a script that recorded the commit, the
status and the free space, with a monitor of free space and memory every 30 s. ``make signoff``
found 112 GB free and 42 GB of memory available, and ran two sign-off runs at a time: the 1.0 GHz
chain on cores 0 to 8 (its layout, its sign-off, then the derivative's sign-off) and the 1.2 GHz
chain on cores 9 to 14 (the derivative's layout beside the 1.2 GHz level).

.. list-table::
   :header-rows: 1

   * - node
     - cores
     - ended
     - exit
     - result
   * - 1.0 GHz layout
     - 0-8
     - 23:31:09
     - 0
     - views written
   * - ``echizen_pip``
     - 0-8
     - 01:03:32
     - 0
     - SIGNOFF PASS, 29 passed; own 88 of 88
   * - ``echizen_pip_1200``
     - 9-14
     - 01:52:40
     - 0
     - SIGNOFF PASS, 29 passed; own 88 of 88
   * - derivative layout
     - 9-14
     - 23:31:35
     - 0
     - views written
   * - ``echizen_pip_compact``
     - 0-8
     - 02:46:54
     - 2
     - SIGNOFF FAIL, 29 passed; own 88 of 88

``make signoff`` started at 23:22:59 UTC. Its summary::

    signoff: level, verdict, checks passed, own items met, exit status, final DEF
    signoff: echizen_pip: SIGNOFF PASS, 29 of 34 checks passed, own items 88 of 88 met, exit status 0, final DEF sha256 c8f576a691a91da1, equals the reference
    signoff: echizen_pip_1200: SIGNOFF PASS, 29 of 34 checks passed, own items 88 of 88 met, exit status 0, final DEF sha256 ff65acfd26228279, equals the reference
    signoff: echizen_pip_compact: SIGNOFF FAIL, 29 of 34 checks passed, own items 88 of 88 met, exit status 2, final DEF sha256 b4c3c9423f7242e1, equals the reference
    signoff:   echizen_pip_compact: exit status 2
    signoff:   echizen_pip_compact: SIGNOFF FAIL
    signoff: 1 of 3 levels not signed off: echizen_pip_compact

The grades' runs left frozen, antenna, rebuilt, levels and record not applicable. The derivative's
left antenna, rebuilt, levels and record, and failed frozen::

    FAIL  frozen       0 of 1 items passed, 308 s
            fail pin_order: 722 changes: dec0_push_base[0] (was left edge after dec0_rel_base[24], is left edge after dec0_rel_base[0]), ... and 717 more

``make pin-order`` on L3's 1.0 GHz floorplan, against the committed ``flow/pin_order.tsv`` of
release 2.1's floorplan, found 806 of 834 pins at other places and the order changed in all six
regions. The grades place their pins with the pin placer, which orders each region by the netlist,
and the mended netlist moved them; the derivative places them from the committed file. Both grades'
sign-off runs passed, since no check of theirs keeps the pins. ``signoff/pending`` stayed absent,
since no own item missed. ``make signoff`` exited 2.

The 1.0 GHz chain's nodes took 8, 92 and 103 min and the 1.2 GHz level 149 min, against about
45 min a level in L1. The gate-level check took 4,495 s at 1.2 GHz. The bench runs take 61 s of
simulation against 46 s before the phases, and the probe and bench runs P1 to P5 and B3 shared
cores 11 to 14 with the 1.2 GHz chain. The least memory available was 16.3 GB and the least free
space 74 GB.

.. list-table::
   :header-rows: 1

   * - level
     - final DEF sha256
     - against trial T1
   * - ``echizen_pip``
     - ``c8f576a691a91da1``
     - equal
   * - ``echizen_pip_1200``
     - ``ff65acfd26228279``
     - equal
   * - ``echizen_pip_compact``
     - ``b4c3c9423f7242e1``
     - equal

The figures of the three levels, from their sign-off reports and own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - ``echizen_pip``
     - ``echizen_pip_1200``
     - ``echizen_pip_compact``
   * - setup SS func / shift
     - +39.6 ps / 6.13 ns
     - +46.4 ps / 6.16 ns
     - +38.4 ps / 6.12 ns
   * - hold, worst
     - +13.5 ps (FF)
     - +15.6 ps (FF)
     - +12.1 ps (FF)
   * - power, IR drop VDD / VSS
     - 47.1 mW, 1.03% / 0.97%
     - 48.5 mW, 1.03% / 0.97%
     - 46.7 mW, 1.06% / 0.98%
   * - placed cells, synthesized
     - 53,732, 44,852
     - 55,644, 45,883
     - 53,559, 44,852
   * - cell area, utilization
     - 8,239.3 um2, 62.7%
     - 8,459.0 um2, 63.8%
     - 8,241.7 um2, 72.0%
   * - wire length, vias
     - 307,371 um, 488,352
     - 318,906 um, 498,745
     - 301,241 um, 493,445
   * - whole frame
     - 141 s
     - 139 s
     - 185 s

Trial T2
--------

T2 laid out both grades with commit 2bdbb89's pin placement, at four layout threads, on cores 0 to 3
and 4 to 7. ``make pin-order`` on its 1.0 GHz floorplan rewrote ``flow/pin_order.tsv`` byte for byte:
0 of 834 pins moved, and every region keeps its order. ``make early`` of both grades on T2's
placements ended SIGNOFF PARTIAL with lock, placement, exceptions, sdc and constrained passed, and
``make check-placement`` of the 1.0 GHz grade met every placement and scan target.

==========================  ===========  ================  ================  =====================
level                       time         setup SS (func)   hold FF           final DEF sha256
==========================  ===========  ================  ================  =====================
``echizen_pip``             647 s        +28.4 ps          +15.1 ps          ``5c14253c...``
``echizen_pip_1200``        619 s        +49.4 ps          +15.0 ps          ``2e7dc654...``
==========================  ===========  ================  ================  =====================

The figures are the layout tool's after the routed repair; each router left 0 violations.
``runs/final_def.sha256`` takes these two checksums for the grades and keeps T1's for the derivative.

CI5
---

CI5 is ``make ci`` of commit 9a9aa86 from a clean clone with an empty ``HOME``, started when the
1.2 GHz chain of L3 ended, with the step table moved onto cores 9 to 14 (the two benches one after
the other on all six, each placement chain on one) beside the derivative's sign-off on cores 0 to 8.
It passed 14 of 14 steps in 3,517 s: the benches of the two grades took 1,822 s and 1,694 s, the
early checks 1,014 to 1,051 s. The time of the new step table on a free machine was not measured.
Commit 2bdbb89 changes the grades' floorplans after CI5.

CI6 is ``.ci/run`` of commit 335514f, which holds the pin fix, from a clean clone with an empty
``HOME`` on the free machine, with the Makefile's step table. It passed 14 of 14 steps in 1,852 s,
over the 20-minute aim. The longest steps are the two benches, each a chain of its own on six cores:
1,851 s at 1.0 GHz and 1,832 s at 1.2 GHz, of which the bench check took 656 and 722 s and the
mutant check the rest. The placement chains ended by 1,051 s (early checks 992 to 1,051 s on one
core each). The bench's twelve runs take 61 s of simulation with the release 2.4 phases against
46 s before, and the mutant check runs the bench again for its mutants.

Run L4
------

L4 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from one clean checkout of commit 5f68bdf, which
holds the pin fix, in the machine's cache folder beside the locked limits, with a monitor of free
space and memory every 30 s. The build took two sign-off runs at a time: cores 0 to 8 ran the
1.0 GHz layout, its sign-off and then the derivative's sign-off, and cores 9 to 14 the derivative's
layout and then the 1.2 GHz level.

==============================  =====  ========  ====  ========================================
node                            cores  ended     exit  result
==============================  =====  ========  ====  ========================================
1.0 GHz layout and views        0-8    04:26:30  0     final DEF equals trial T2's
derivative layout and views     9-14   04:26:16  0     final DEF equals T1's and L3's
``echizen_pip``                 0-8    06:35:34  0     SIGNOFF PASS, 29 passed; own 88 of 88
``echizen_pip_1200``            9-14   07:38:42  0     SIGNOFF PASS, 29 passed; own 90 of 90
``echizen_pip_compact``         0-8    08:36:32  0     SIGNOFF PASS, 30 passed; own 88 of 88
==============================  =====  ========  ====  ========================================

Each run left frozen (the derivative excepted), antenna, rebuilt, levels and record not
applicable, and ``make signoff`` exited 0. Its summary:

::

    signoff: echizen_pip: SIGNOFF PASS, 29 of 34 checks passed, own items 88 of 88 met, exit status 0, final DEF sha256 5c14253cecfc3d7b, equals the reference
    signoff: echizen_pip_1200: SIGNOFF PASS, 29 of 34 checks passed, own items 90 of 90 met, exit status 0, final DEF sha256 2e7dc654c56f740e, equals the reference
    signoff: echizen_pip_compact: SIGNOFF PASS, 30 of 34 checks passed, own items 88 of 88 met, exit status 0, final DEF sha256 b4c3c9423f7242e1, equals the reference
    signoff: all 3 levels signed off

All three final DEFs equal ``runs/final_def.sha256``, so the grades are those of trial T2 and the
derivative that of T1 and L3. ``make pin-order`` had shown T2's 1.0 GHz floorplan to place all 834
pins at release 2.1's places, and the derivative's frozen ``pin_order`` check against L4's 1.0 GHz
DEF passed (1 of 1 items).

The mutant checks of all three levels caught 27 of 30 (90%) and 17 of 20 (85%) with the six survivors of
L3. The faults checks caught 32 of 32 at each level. The rtl check left 443 (1.0 GHz) and 447 (1.2 GHz) of 36,165
compare points to random cycles, against 297 and 448 in L3, and 447 at the derivative. The 1.0 GHz sign-off run took 2 h 9 min, the
1.2 GHz node 3 h 26 min with its layout and the derivative's sign-off run 2 h 1 min, most of it in the builds of the bench for the faults and the
gate-level runs, which commit 00b3738 shortens (run B4). The whole-frame runs took 316, 282 and 262 s on the loaded
machine, against 141, 139 and 185 s in L3. The least memory available was 12.7 GB and the least free
space 59 GB.

The bench build, and the answers to two mutants
-----------------------------------------------

Every build of the bench took about ten minutes. The test selection called every test from one
initial block, so the simulator's compiler got all of them, with every task inlined, as one C++
function of 90,894 lines, and its compile alone outlasted the rest of the build. The bench and
coverage checks, the gate-level runs and the copy of each planted fault all paid for it. Commit
00b3738 starts each run in an initial block of its own, and the largest function is now 17,500 lines.

Run B4 built both versions of the bench with the sign-off command's own build line and four compile
jobs, one after the other, on the machine that ran L4's sign-off runs:

============================  =========  ========
bench                         C++ build  CPU time
============================  =========  ========
one test process (5f68bdf)    582 s      660 s
one process a run (00b3738)   116 s      318 s
============================  =========  ========

With the change the bench check passed 17 of 17 items at both grades (``--only lock,design,bench``,
three jobs, beside L4). An unknown test name still fails the run. The command notes that the twelve
runs take 79 to 84 s of simulation in all on the loaded machine, over the 40 s above which it calls
the gate-level and mutant checks slow. That is unchanged by this commit.

Run L4 left two survivors of the mutant check in logic of release 2.4. Run B5 answered them:

- ``!core_run_sync`` stuck at 0 in ``hold_cause`` lets the fabric side fetch on through a
  ``rst_core_n`` alone until the display misses a frame-start mark. Commit c64bfef makes the bench fail
  any new AR burst from the 17th ``clk_fab`` cycle of a core reset to its end (*ECHIZEN-PIP interface*,
  Frame restart), and adds the fault ``core_reset_ignored``. With the fault the bench check failed
  ``coresweep`` and ``minreset`` at both grades and passed the other ten runs::

    fail run/test=coresweep
      BENCH ERROR new AR burst at 0084015ac0 (ARID 1) 27 clk_fab cycles into rst_core_n

  The clean sources passed all twelve runs at both grades.
- ``mark_ptr`` loading every cycle is equivalent at the ports at the rated clocks. Scratch runs with
  read data in the cycle after each AR handshake moved the write pointer 7.5 ns after the frame mark at
  the earliest, while the core took the pointer at most 2.9 ns (1.0 GHz) and 2.5 ns (1.2 GHz) after it.
  With ``clk_core`` slowed to 5 ns the planted fault did change pixels. No check was added.

Run B6, the bench check of commit c64bfef at 1.0 GHz, passed 17 of 17 items. The faults file holds
33 faults from that commit. L4 judged 32 of them, and the release runs judge all 33.

Release runs R1 to R3
---------------------

The release runs are ``signoff run --release`` of each configuration in one clean checkout of the
head of main beside the locked limits, on a copy of L4's build folders of that level. The design,
flow and constraints equal commit 5f68bdf's, and the runs judge the head's bench, faults file and
the record of L4 that the head holds.

R1 (``echizen_pip``, commit 12b4593, cores 9 to 14) started while the 1.2 GHz node of L4 ended. The
copy of L4's ``build/flow`` was made before the checkout had a ``build`` folder, so it failed, and
the run found no netlist or layout::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/flow/synth/echizen_pip.v
    SIGNOFF FAIL echizen_pip (not signed off): 6 passed; failed: gatesim, size, equiv, rtl, ...

Its function checks judged the head's bench: lock, design, bench (17 of 17), coverage (99.5% of
lines, 99.2% of branches), mutants (93.3% and 85%) and faults (33 of 33) passed. The mutant check's
survivors are five; the one in ``hold_cause`` is caught by the core-reset burst rule of commit
c64bfef. The record check failed for want of the layout figures.

R2 (``echizen_pip_1200``, commit 17be9a4, cores 9 to 14, 08:18 to 10:05) and R3 (``echizen_pip``
again, commit 17be9a4, cores 0 to 8, with the copy made, 08:36 to 09:47) ended SIGNOFF PASS with 30
checks passed and exit status 0. In each, gatesim passed 24 of 24 with the core-reset burst rule,
faults 33 of 33, and record 17 of 17 against L4's figures::

    PASS  faults       33 of 33 items passed, 1716 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS echizen_pip: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echizen_pip_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both mutant checks left five survivors. The derivative's release run was dropped to make room for
R3.

Not run or open
---------------

- The derivative's release run did not run. Release 2.3's run R3 judged the same final DEF.
- CI's time with the faster bench build has not been measured on a free machine; CI6 took 1,852 s
  before it, over the 20-minute aim.
- The bench's twelve runs take 72 to 86 s of simulation, over the 40 s above which the sign-off
  command calls the gate-level and mutant checks slow.
- The fetch FIFO's mutant survives as an equivalent at the rated clocks, and four older survivors
  remain (*ECHIZEN-PIP verification*).
- The status points of design review rows 84 and 85 are open.

Builds of the unmended sources: L1 and L2
-----------------------------------------

These builds of commits 8d9c5f1 and 8b2bd2f rebuilt the five levels of release 2.3's sources with one ``make signoff`` and found the memory limit of side-by-side sign-off runs (*ECHIZEN-PIP design review*, row 77).

Run L1
~~~~~~

L1 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from one clean checkout of commit 8d9c5f1 in the
machine's cache folder, beside the locked limits, started by a script that recorded the commit,
the status and the free space, with a monitor of free space and memory every 30 s. It gave the
1.0 GHz chain cores 0 to 5, the 1.2 GHz chain cores 6 to 11 and the derivative cores 12 to 14.

==============================  =====  ========  ====  =====================================
node                            cores  ended     exit  result
==============================  =====  ========  ====  =====================================
1.0 GHz base layout and start   0-5    10:34:00  0     base DEF equals release 2.1's
``echizen_pip``                 0-5    11:19:06  0     SIGNOFF PASS, 29 passed; own 90 of 90
``echizen_pip_metal_eco``       0-5    12:37:49  2     sign-off run killed; own 90 of 90
``echizen_pip_1200``            6-11   11:19:24  0     SIGNOFF PASS, 29 passed; own 87 of 87
``echizen_pip_1200_metal_eco``  6-11   12:50:51  0     SIGNOFF PASS, 30 passed; own 87 of 87
derivative layout               12-14  10:36:27  0     views written
``echizen_pip_compact``         12-14  13:14:29  0     SIGNOFF PASS, 30 passed; own 90 of 90
==============================  =====  ========  ====  =====================================

``make signoff`` started at 10:29:18 UTC and exited 2 at 13:14:30. Its summary::

    signoff: echizen_pip: SIGNOFF PASS, 29 of 34 checks passed, own items 90 of 90 met, exit status 0, final DEF sha256 7f51de0776d9be8b, no reference
    signoff: echizen_pip_metal_eco: no report, no checks, own items 90 of 90 met, exit status 2, final DEF sha256 5a8b438c39a44f83, no reference
    signoff:   echizen_pip_metal_eco: exit status 2
    signoff:   echizen_pip_metal_eco: no report
    signoff: echizen_pip_1200: SIGNOFF PASS, 29 of 34 checks passed, own items 87 of 87 met, exit status 0, final DEF sha256 ab5834bf68f903e0, no reference
    signoff: echizen_pip_1200_metal_eco: SIGNOFF PASS, 30 of 34 checks passed, own items 87 of 87 met, exit status 0, final DEF sha256 0d4ebbe30ffa43d8, no reference
    signoff: echizen_pip_compact: SIGNOFF PASS, 30 of 34 checks passed, own items 90 of 90 met, exit status 0, final DEF sha256 c6254b22ffabc228, no reference
    signoff: 1 of 5 levels not signed off: echizen_pip_metal_eco

The derivative's sign-off run judged its new ``[frozen]`` table: ``frozen``, 1 of 1 items passed
(``pin_order``, no change against the 1.0 GHz base DEF). The patched copy was made once before the
chains, and the 1.0 GHz base by one node that the derivative's sign-off waited for.
``signoff/pending`` stayed absent, since no own item missed.

Layouts and figures
^^^^^^^^^^^^^^^^^^^

Every level's final DEF equals that of release 2.3's build of commit 4843382 byte for byte. The
release 2.3 build folder held all five (the base and ECO levels from run R0, the derivative from
run R1), and their checksums were taken before that folder was removed. Both base DEFs equal
``eco/base_def.sha256`` (own check ``metal_eco_start/def`` of both ECO levels).

===================================  ===================  ================================
level                                final DEF sha256     against release 2.3's build
===================================  ===================  ================================
``echizen_pip``                      ``7f51de07...``      equal, and equal to release 2.1
``echizen_pip_metal_eco``            ``5a8b438c...``      equal
``echizen_pip_1200``                 ``ab5834bf...``      equal, and equal to release 2.1
``echizen_pip_1200_metal_eco``       ``0d4ebbe3...``      equal
``echizen_pip_compact``              ``c6254b22...``      equal
===================================  ===================  ================================

``runs/final_def.sha256`` keeps these five checksums, and the summary of ``make signoff`` compares
each later rebuild with them. The ``--record`` runs of the four levels that passed rewrote
``runs/signoff.csv`` with the same 15 figures each, so the file did not change. For the 1.2 GHz
ECO level and the derivative, against their last release rows:

=========================  =======================================  ================================
figure                     ``echizen_pip_1200_metal_eco``, Z2 / L1  ``echizen_pip_compact``, R1 / L1
=========================  =======================================  ================================
setup slack at SS          +35.9 / +35.9 ps                         +55.8 / +55.8 ps
hold slack at FF           +12.8 / +12.8 ps                         +14.1 / +14.1 ps
power at the workload      48.21 / 48.21 mW                         46.97 / 46.97 mW
cell area                  8,281.1 / 8,281.1 um2                    8,309.5 / 8,309.5 um2
wire length                318,516 / 318,516 um                     312,375 / 312,375 um
timed, excepted endpoints  58,815, 24,634 in both                   58,815, 24,634 in both
=========================  =======================================  ================================

No figure moved. The 1.0 GHz ECO level has no figures from L1, because its sign-off run did not end.

Memory
^^^^^^

Each sign-off run held about 6 GB, and each of its jobs up to 1.5 GB, most of them the builds of the
bench for the mutants and the faults. In the first phase, the two base levels' runs (six jobs each)
and the derivative's (three) left at least 14 GB available. In the second, the two ECO levels'
runs and the derivative's, all three in their mutants and faults, left none: the monitor read
0 MB available from 12:08 to 12:32, and the machine crawled, with a load of 33 on 15 cores. The
1.0 GHz ECO level's run was killed in that time, after 29 checks had passed and three had nothing
to judge, with the faults check and the record left, so it wrote no report. Its own checks then met 90 of 90 items, and
``make signoff`` failed that level, as it should, while the other chains went on.

The fix is at the cause (commit d94d7c2). ``make signoff`` runs only as many sign-off runs side by
side as the memory holds, at 6 GB a run and 1.5 GB a job with one job a core, within 80% of the
machine's memory. On this machine (47 GB, 15 cores) that is two. The 1.0 GHz chain takes nine
cores and, after its ECO, also runs the derivative's sign-off, and the 1.2 GHz chain takes six;
the derivative's layout runs at the start on the 1.2 GHz chain's cores. The build checks 35 GB of
available memory before it starts. The fix has not been run to its end (run L2 below).

A run of the fix without ``--record`` (L2) was started from a clean checkout of commit 8b2bd2f at
14:26 UTC and stopped at 15:13 before the landing, while both ECO levels' sign-off runs were under
way. It gave the 1.0 GHz chain cores 0 to 8 and the 1.2 GHz chain cores 9 to 14, and ran the
derivative's layout on the latter at the start:

==============================  ======  ========  ====  ================================================
node                            cores   ended     exit  result
==============================  ======  ========  ====  ================================================
1.0 GHz base layout and start   0-8     14:31:00  0     base DEF equals release 2.1's
derivative layout               9-14    14:33:42  0     views written
``echizen_pip``                 0-8     14:58:59  0     SIGNOFF PASS, 30 passed (record among them); own 90 of 90
``echizen_pip_1200``            9-14    15:10:17  0     SIGNOFF PASS, 30 passed; own 87 of 87
==============================  ======  ========  ====  ================================================

With two runs at a time, at least 21.6 GB of memory stayed available, and free space fell from
97 GB to 61 GB at the low point, during both base levels' faults checks. The nine-core run of the
1.0 GHz base took 28 min against 45 min on six cores in L1. The phase in which L1 ran out of
memory, both ECO levels in their faults checks, was not reached, so the fix is not yet shown there.

Free space
^^^^^^^^^^

Free space fell from 113 GB at the start to 64 GB at 11:15, while the three first runs copied the
project for their faults (each copy about 2.9 GB in ``/var/tmp``, since it holds every level's
flow folder), so the whole build took up to 49 GB at its peak. One level's sign-off folder ends at
4 to 7 GB, of which the faults check's folders are 3 to 6 GB. ``make signoff`` now checks 70 GB of
free space before the chains start. The release 2.3 build folder, two CI clones of earlier
releases and old development folders were removed from the cache folder before L1, which left
113 GB free.

Release runs
^^^^^^^^^^^^

The release script started the release runs of ``echizen_pip`` and ``echizen_pip_1200`` when the
1.0 GHz chain ended, on cores 0 to 2 and 3 to 5. Both were stopped after six minutes, since with
the ECO level failed the build is no release, and no release run of L1 ended. The script also
removed the faults folders of each finished sign-off run, keeping its report, to spare space for
the release runs.

CI
~~

``make ci`` runs its 18 steps side by side from a step table in the Makefile, each with its own
cores, four threads and sign-off output folder, and each waiting for the steps that build what it
reads. Both runs below are ``.ci/run`` from a clean clone with an empty ``HOME``, with nothing else
running on the machine:

====  =======  ============  =======  ==================================================
run   commit   steps passed  time     longest queue
====  =======  ============  =======  ==================================================
CI1   8de1991  18 of 18      1,113 s  core 12: 1.2 GHz and derivative placements and early
                                      checks, 1,112 s
CI2   d94d7c2  18 of 18      1,237 s  core 12, the same queue, 1,237 s
CI3   c5393eb  18 of 18      1,204 s  cores 6 and 7: the derivative's bench, 1,203 s
CI4   c29aad4  18 of 18      1,242 s  cores 6 and 7: the derivative's bench, 1,240 s
====  =======  ============  =======  ==================================================

A trial of an earlier step table from the working tree took 19 min 25 s, with two-core benches
ending last (1,152 s and 1,163 s). In CI1 the three-core benches took 963 to 992 s and the
two-core bench of the 1.0 GHz grade 898 s. CI1 and CI2 ran the same table, and CI2's early checks
took 543 to 556 s against 490 to 512 s, so the core that held two of them ran 20 min 37 s. From
commit c5393eb each of the five placement and early-check chains has a core of its own, and the
benches of the derivative and the 1.0 GHz grade take two cores. CI4 ran the same code as CI3
(c29aad4 adds only records).

CI passed in all four runs, once within the 20-minute aim. No chain of dependent steps is long:
the longest, the patched copy and the derivative's bench, took 460 s on a free machine at commit
4843382. What keeps CI at about 20 minutes is the machine's 15 cores. The three benches of the
patched RTL need three cores each to end within about 1,000 s (956 to 1,059 s in CI2 to CI4) and
take 1,150 to 1,240 s on two, the 1.0 GHz bench takes 900 to 980 s on two, and each of the five
placement and early-check chains takes 580 to 700 s on a core of its own and twice that when two
share one. That asks for 16 cores. The same steps took 18.5 to 20.7 min, and the early checks
alone varied by 12% from run to run on the same table.

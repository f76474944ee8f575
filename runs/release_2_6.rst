Release 2.6
===========

Release 2.6 brings the 1.2 GHz grade's starting utilization with its spare cells back within its
target of 54% within one point, which release 2.5's mends had broken, and builds and signs off every
level in one ``make signoff`` run from a clean checkout. Nothing changes at the ports, and every level
keeps release 2.1's pin places.

Release 2.5 was not signed off
------------------------------

The requirements call the design signed off when one ``make signoff`` run from a clean checkout, which
rebuilds every level and runs the sign-off command and the own checks, gives SIGNOFF PASS at every
level and every own check passes. Release 2.5's one such run, L5 from commit 25ba308, ended with
``echizen_pip`` SIGNOFF FAIL in its faults check (34 of 36 faults applied), the sign-off of
``echizen_pip_1200`` stopped in the same check with 87 of 88 own items met, and the derivative's
sign-off stopped at its start. The runs that ended SIGNOFF PASS, F1 to F3, were the sign-off command
at a later commit, bee6e3e, on copies of L5's layouts. Release 2.5's README still called every level
signed off. The own item that L5 missed::

   echizen_pip_1200/check_targets/start_utilization_spares  55.11% of 18985.0 um2 with 754 spare cells of 81.88 um2, target 54% within one point

Release 2.4 had met it at 54.93%.

Where the area went
-------------------

Release 2.5's record put most of the mends' 34 um2 in the reset of the core's 64-bit snapshot of the
status figures. That was read from the RTL, not measured, and the synthesis runs of this release do
not bear it out. At 1.2 GHz, against L5's synthesis of commit 25ba308:

============== ============ ============ ============
unit           L5 (um2)     U1 (um2)     U3 (um2)
============== ============ ============ ============
``pix_issue``  382.5        383.3        383.8
``rgb2ycc``    494.7        484.5        475.3
``blend``      433.6        425.4        416.1
``buf_select`` 1,238.3      1,229.3      1,229.7
``window``     441.1        444.2        452.0
all cells      10,308.2     10,287.6     10,275.8
============== ============ ============ ============

U1 removes the snapshot's reset alone, and U3 is commit f3013de. The unit that holds the snapshot came
out larger each time. The netlist shrank in the timing-critical units, where synthesis chose other
cells, so at 1.2 GHz the starting utilization moves by about 0.1 point with changes that leave their
logic as it was. The target is met at 54.94% with 11 um2 to spare.

Attempts
--------

=====  ============================================  =============================================
run    sources                                       result
=====  ============================================  =============================================
U1     snapshot's reset removed (scratch)            starting utilization 54.57% at 1.2 GHz,
                                                     55.005% with 26 spare groups, over by 1.0 um2;
                                                     54.07% at 1.0 GHz
U2     U1 with 25 spare groups at 1.2 GHz            54.99%; placed ``clk_core`` WNS +35.9 ps with
       (scratch)                                     ideal clocks; not kept, see S1
N1     U1's RTL, bench check at both grades          17 of 17 at both grades
N2     U1's RTL with ``figures_kept_in_reset``       ``coresweep`` failed at both grades with the
       undoing status's gate                         frame before's figures
S1     U1's RTL, ``coreedge`` widened (below)        own figures from a reset that began 1.5 ns
                                                     (1.0 GHz) and 1.25 ns (1.2 GHz) after the edge,
                                                     where the interface clears them up to 2 ns
S2     release 2.5's RTL (a18aaec), same sweep       0 and 0 at every step up to 2.0 ns (1.0 GHz)
                                                     and 3.0 ns (1.2 GHz)
U3     f3013de: snapshot sent two cycles after the   54.51% at 1.2 GHz, 54.94% with the 754 spares;
       event, no reset                               54.10% at 1.0 GHz
S3     f3013de, same sweep at three sets of          see below
       starting clock phases
N3     f3013de, bench check at both grades           17 of 17 at both grades, 59 s and 61 s of
                                                     simulation
N4     f3013de with ``figures_kept_in_reset``        ``coresweep`` failed at both grades with the
                                                     frame before's figures
=====  ============================================  =============================================

U1 and U3 are ``make floorplan`` of each grade in a clone, U2 ``make place GRADE=1200``. N1 to N4 are
the sign-off command's bench check (``--only bench``) of a clone or a copy with the fault planted.

The first change, the snapshot's reset removed alone (U1), missed the target by 1.0 um2, and a spare
group fewer at 1.2 GHz (U2) would have met it. S1 then showed that it moved the interface's time: the
fabric takes the figures whenever the core sent them before its reset flag fell, about a clk_core
cycle after the event reaches the core, while release 2.5's cleared snapshot had kept the figures
cleared for resets up to the fabric's capture. That capture is the crossing fault of design review row
93. Commit f3013de keeps the snapshot and sends its toggle two clk_core cycles later, and a reset in
those cycles keeps the toggle. Its netlist (U3) meets the target with the 26 groups of the spare plan,
so the spare plan is unchanged.

S1 to S3 are the bench's ``coresweep`` run in a copy whose ``coreedge`` phase sweeps 73 steps of 250 ps
from 3 ns before to 15 ns after the event's clk_pix edge, in two passes one event apart, with the
run's time limit raised to 4 ms. In S3 the second and third sets shift the starting phases of
``clk_core`` and ``clk_fab`` by 333 and 500, and 667 and 250, thousandths of a period. Each of the 146
steps a run gave its own figures or 0 and 0, never another frame's:

=========  =====  ==============================  ================  ========================
grade      set    0 and 0 at every step up to     last 0 and 0      own figures at every
                                                                    step from
=========  =====  ==============================  ================  ========================
1.0 GHz    1      +3.00 ns                        +4.00 ns          +4.25 ns
1.0 GHz    2      +3.50 ns                        +4.25 ns          +4.50 ns
1.0 GHz    3      +3.75 ns                        +4.50 ns          +4.75 ns
1.2 GHz    1      +2.50 ns                        +3.25 ns          +3.50 ns
1.2 GHz    2      +3.00 ns                        +3.00 ns          +3.25 ns
1.2 GHz    3      +2.75 ns                        +3.75 ns          +4.00 ns
=========  =====  ==============================  ================  ========================

*ECHIZEN-PIP interface*, Status stream, clears the figures of a reset that begins up to 2 ns after the
edge and keeps them from 6 ns, and S3 lies inside both bounds at every set. In S2, release 2.5's RTL
kept them from +3.00 ns (1.0 GHz) and +3.25 ns (1.2 GHz). Both passes of each step gave the same outcome.

Run L6
------

L6 is ``make signoff SIGNOFF_RUN_ARGS=--record`` from one clean checkout of commit 761f0fe, with a
monitor of free space and memory every 30 s. It started at 22:37 and ended at 01:03 with exit status 0.
The least memory available was 6.6 GB and the least free space 52 GB.

==============================  =====  ========  ====  ===============================================
node                            cores  ended     exit  result
==============================  =====  ========  ====  ===============================================
1.0 GHz layout and views        0-8    22:44:41  0
derivative layout and views     9-14   22:45:55  0
``echizen_pip``                 0-8    23:54:01  0     SIGNOFF PASS, 29 passed; own items 90 of 90
``echizen_pip_1200``            9-14   00:32:18  0     SIGNOFF PASS, 29 passed; own items 90 of 90
``echizen_pip_compact``         0-8    01:03:11  0     SIGNOFF PASS, 30 passed, frozen ``pin_order``
                                                       among them; own items 89 of 89
==============================  =====  ========  ====  ===============================================

make's summary::

   signoff: echizen_pip: SIGNOFF PASS, 29 of 34 checks passed, own items 90 of 90 met, exit status 0, final DEF sha256 62ab5b4c880e80a4, differs from the reference
   signoff: echizen_pip_1200: SIGNOFF PASS, 29 of 34 checks passed, own items 90 of 90 met, exit status 0, final DEF sha256 68b767e666aa7e56, differs from the reference
   signoff: echizen_pip_compact: SIGNOFF PASS, 30 of 34 checks passed, own items 89 of 89 met, exit status 0, final DEF sha256 9dd188aa254ba7d1, differs from the reference
   signoff: all 3 levels signed off

The final DEFs differ from release 2.5's, since the netlist changed; ``runs/final_def.sha256`` now holds
L6's. The own items of the starting utilization::

   echizen_pip_1200: check_targets/start_utilization_spares  pass  54.94% of 18985.0 um2 with 754 spare cells of 81.88 um2, target 54% within one point
   echizen_pip:      check_targets/start_utilization_spares  pass  54.53% of 18985.0 um2 with 754 spare cells of 81.88 um2, target 54% within one point

=========================  ==========================  ==========================  ==========================
figure                     ``echizen_pip``             ``echizen_pip_1200``        ``echizen_pip_compact``
=========================  ==========================  ==========================  ==========================
setup at SS (func)         +42.0 ps                    +27.1 ps                    +36.1 ps
worst hold                 +13.6 ps (FF, func)         +13.6 ps (FF, func)         +14.7 ps (FF, shift)
power at the workload      47.0 mW                     47.8 mW                     47.0 mW
faults                     36 of 36                    36 of 36                    36 of 36
mutants                    90% and 80%                 90% and 80%                 90% and 80%
bench                      12 of 12 runs, 64 s         12 of 12 runs, 70 s         12 of 12 runs, 80 s
whole-frame run            155 s                       158 s                       234 s
=========================  ==========================  ==========================  ==========================

Every faults check caught all 36 faults, ``figures_kept_in_reset`` and ``core_wait_full`` among them.
The mutant checks left seven survivors at each level: the six of release 2.5 and one in ``status``,
where ``core_arrived`` inverted as the load enable of the copy of the figures survives because the
snapshot now keeps its value (*ECHIZEN-PIP verification*, Fetch ahead and core-reset figures). The
control mutants came to 16 of 20 (80%, at least 70), against 17 of 20 in release 2.5. The rtl checks
left 291 (1.0 GHz), 444 (1.2 GHz) and 445 (derivative) of 11,360 registers' next states to 64 random
runs of 20,000 cycles, with no difference.

Left open
---------

- The 1.2 GHz grade's starting utilization with its spares is 11 um2 inside its bound, and moves by
  about 0.1 point with synthesis's choices in the timing-critical units (U1, U3).
- The new mutant survivor rests on reasoning alone: no test puts a packet's take next to the following
  event, which only a frame shorter than about 90 ns could do, and the smallest legal frames were not
  tried.
- The bench checks neither bound of the interface's 2 ns and 6 ns; S3 is a scratch sweep outside it.
- The bench's twelve runs take 64 to 80 s of simulation in L6, over the sign-off command's 40 s.
- Not run in this release: release runs (``--release``), the retired ECO flow, which runs at commit
  e9a149a.

CI
--

Run CI7 is ``.ci/run`` of commit 5c3e826 from a clean clone with an empty HOME on a free machine. It
passed 14 of 14 steps in 1,243 s, 43 s over the aim of 20 minutes; the longest step, the 1.2 GHz grade's
bench, took 884 s.

ECO trials on release 1.2
=========================

Before the release runs, the ECO stages ran on copies of release 1.2's routed databases (the 1.0 GHz grade from the release build, the 1.2 GHz grade rebuilt from the tree, whose final DEF came out byte for byte equal to release 1.2's), and the sign-off command judged the 1.0 GHz result with ``signoff run signoff/echizen_pip_eco.toml -D flow=FOLDER``. The patched RTL was ``eco/rtl_read_errors.patch`` alone, with release 1.2's bench. Each trial decided one change to the ECO scripts.

Functional difference
---------------------

The patched RTL synthesized to 45,697 cells against 44,989, because the whole netlist is synthesized again and timing-driven mapping moves far from the changed units, so a structural comparison of the two netlists would name almost every cone. The equivalence checker's open goals, with registers paired by name, name exactly what changed::

    46969 of 46977 goals proved
    false under this relation: m_axis_stat_tdata[47] .. m_axis_stat_tdata[40] (8 bits)

The 51 registers without a partner are the new ones. Their cones and those of the eight output bits hold 184 cells at 1.0 GHz and 177 at 1.2 GHz, joined to the layout at 75 registers and 4 ports.

Trials
------

==========================  ==============================================  ============================================
trial                       result                                          change that followed
==========================  ==============================================  ============================================
1, whole sign-off run       every check passed but clocks and record:       each leaf takes at most two new flops
                            ``slew/func/TT: 86.573 ps (at most 60),
                            u_status.packet_errors[22]$_DFFE_PP_/CLK;
                            69 of 11225 pins over``, with all new flops
                            on the leaf of their nearest clk_fab flop
2, electrical check         ``port_buffers: 3 ports meet logic with no      port leaves join the end of the port's
                            buffer or pad between: m_axi_rid[0],            buffer chain, and an unbuffered port gets a
                            m_axi_rid[1], m_axi_rvalid``                    buffer at its pin
3, frozen, electrical,      all pass: setup +30.3 ps, hold +13.1 ps at      none
slack, clocks               sign-off
==========================  ==============================================  ============================================

Before trial 1, the routed repair with the frozen flow's 15 ps hold margin inserted 999 hold buffers for 18 ends that missed, because it padded start ends that this stage reads a few ps under 15. Hold repair was then limited to ends that miss its margin, with ``-hold_beyond`` aiming them past it (39 buffers in trial 1).

Trial 1's record check failed only because the level had no record yet. Its frozen check passed 11 of 11 with nine removed cells and the 51 new flops excepted (274 cells added, 0 resized, 0 moved, 390 nets rerouted), and its mutants, coverage, bench, gate-level, equivalence, RTL, DRC, LVS and IR checks passed. Trial 3 ran only the checks named. In trial 3 the hold repair took 126 buffers, most of them at start ends that it read under 3 ps and that the frozen sign-off passes. The ECO's hold target keeps that margin small rather than none, so that new ends that the repair reads just above zero are padded too.

Checks that fail on bad input
-----------------------------

- ``tools/eco_targets.py`` failed on a copy of the checker's output with one proved goal fewer (``46968 of 46977 goals proved, but 8 are false; the rest is undecided``), and on one without the count of proved goals.
- ``scripts/check_start`` failed on a copy of ``eco/release_1_2.tsv`` with 52,949 placed cells (``eco_start/placed_cells fail frozen build 52948, release 1.2 52949``), and on a missing sign-off report.

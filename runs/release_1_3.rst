Release 1.3
===========

Release 1.3 adds the read error counts to both grades as an ECO on release 1.2's routed layouts. Both grades were built from one clean checkout of commit ee9a173, placed beside the locked limits so that the lock check compared them, by::

    make signoff FROZEN_SIGNOFF=0 ECO_SIGNOFF_RUN_ARGS=--record CPUS=2-14 THREADS=4 SIGNOFF_JOBS=12
    make signoff GRADE=1200 FROZEN_SIGNOFF=0 ECO_SIGNOFF_RUN_ARGS=--record CPUS=2-14 THREADS=4 SIGNOFF_JOBS=12

and then judged by ``signoff run --release`` of each ECO configuration. Each ``make signoff`` rebuilt the frozen database from the tree, ran the frozen level's own checks, applied the ECO stages to the frozen database, ran the sign-off command on the ECO level with ``--record``, and ran the ECO level's own checks. The frozen level's sign-off run was left out, because its DEF came out equal to release 1.2's byte for byte, and release 1.2's sign-off of that layout stands.

Runs
----

===  ==============================================================  ============================================  ======
run  what                                                            result                                        time
===  ==============================================================  ============================================  ======
G    ``signoff run signoff/echizen_pip_eco.toml --record`` in        SIGNOFF PASS, 29 passed, 5 not applicable     870 s
     ``make signoff``
H    own checks of that ``make signoff``, both levels                82 of 82 frozen, 86 of 86 ECO items met       with G
J    ``signoff run signoff/echizen_pip_1200_eco.toml --record`` in   SIGNOFF PASS, 29 passed, 5 not applicable     843 s
     ``make signoff GRADE=1200``
K    own checks of that ``make signoff``, both levels                82 of 82 frozen, 86 of 86 ECO items met       with J
L    ``signoff run signoff/echizen_pip_eco.toml --release``          SIGNOFF PASS, 30 passed (record 17 of 17), 4  908 s
                                                                     not applicable
M    ``signoff run signoff/echizen_pip_1200_eco.toml --release``     SIGNOFF PASS, 30 passed (record 17 of 17), 4  780 s
                                                                     not applicable
===  ==============================================================  ============================================  ======

Each whole ``make signoff`` took about 31 minutes (08:28 to 08:59 and 08:59 to 09:29), most of it the two whole-frame runs of about half an hour each (1,729 s frozen and 1,815 s ECO at 1.0 GHz, 1,712 s and 1,782 s at 1.2 GHz), which ran beside the layout and the sign-off run. The whole frame of each ECO level checked all 8,294,400 pixels against the model with the workload's stride of 2,560 bytes, none differing, and its status packet gave 8,294,400 pixels and 8,298,720 active cycles.

ECO stages
----------

The stages of the 1.0 GHz grade printed::

    eco targets: 46969 of 46977 goals proved; 51 new registers, 0 removed, 0 changed registers, 8 changed outputs
    eco cones: 51 registers, 8 outputs, 194 cone cells, leaves {"register": 75, "port": 5}
    eco: 9 cells drive nothing now and are removed
    eco: 246 cells added, 9 removed
    eco: the new flops hang on 26 clk_fab leaves
    eco: new flops go into the chain between u_status.packet_gfx_base\[39\]$_DFFE_PP_ and u_status.packet_repeats\[6\]$_DFFE_PP_
    eco: 52939 start cells locked
    eco: 305 nets to route again
    eco: 0 violations left by the router

The 1.2 GHz grade's cones held 186 cells, 8 cells were removed and 238 added before repair, the new flops went on 26 of its 156 free ``clk_fab`` leaves and into the chain between ``u_cfg.beat_data[34]`` and ``u_cfg.beat_data[25]``, and 297 nets were routed again with no violation left. As routed it read ``func_ss setup WNS -109.2``, and the repair closed it and padded the three ends that missed hold with 10 buffers (``Round 1 kept: setup slack 20.693, total 0.000, hold slack 16.076``). Sign-off then read +28.0 ps of setup, the colour converter path of release 1.2, and +15.4 ps of hold.

As routed, before the ECO's repair, the 1.0 GHz layout read ``func_ss setup WNS -126.0`` with 29 pins at or over their slew or load limits. The repair resized two new cells and buffered two nets for the limits, found no setup path left to repair, and padded the three ends that missed hold with 125 buffers (``Round 1 kept: setup slack 35.168, total 0.000, hold slack 11.873``). Sign-off then read +31.8 ps of setup and +14.4 ps of hold.

Frozen check
------------

========================  ============  ============
figure                    1.0 GHz       1.2 GHz
========================  ============  ============
frozen items passed       11 of 11      11 of 11
cells added               373           248
cells removed             9             8
cells resized             0             0
cells moved               0             0
nets rerouted             627           403
========================  ============  ============

The except list of each configuration names the removed cells of its grade and the 51 new flops by their buses, and the item ``listed`` passed, so every name matched a change. In both grades the 51 flops went into scan chain 4, which now holds 1,621 flops, and the scan shift simulation passed on all eight chains.

The frozen start is the frozen DEF of the same ``make signoff``, which the own check ``eco_start`` holds to release 1.2's (``eco_start/def pass sha256 c857584ff4ef7c5d, release 1.2 c857584ff4ef7c5d`` at 1.0 GHz).

Not run or not checked
----------------------

- The frozen levels' sign-off runs (``FROZEN_SIGNOFF=0``). Their layouts are release 1.2's byte for byte, and a trial run of the whole ``make signoff`` of the 1.0 GHz grade at commit 475263f, with the bench patches of that time, had ended the frozen level's sign-off with SIGNOFF PASS, 29 passed, the record against release 1.2 among them.
- The hand-written mutants of the new logic ran on the RTL before commit ee9a173 (``doc/verification.rst``).

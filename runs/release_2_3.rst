Release 2.3
===========

Release 2.3 adds the compact derivative ``echizen_pip_compact``: release 2.2's function, the tree's
RTL with ``eco/rtl_discard_flag.patch`` synthesized by the released synthesis script, at 1.0 GHz in
a 2:1 outline at 62% starting utilization, a die of 185.922 x 95.310 um (17,720.2 um2) against
199.098 x 101.790 um (*ECHIZEN-PIP specification*, Compact derivative). The released levels stay as
released, and their sign-off was not run again.

Every figure below comes from one clean checkout of commit 4843382, built beside the locked limits
by one script, which recorded each exit status and the free space before each step:

====  ==================================================================  ==========  ==========
run   command                                                             exit        minutes
====  ==================================================================  ==========  ==========
R0    ``make metal-eco-views`` and ``make metal-eco-views-1200``, side     0 and 0     9
      by side and beside R1: both released grades' base layouts, their
      DEF checksums and metal ECOs
R1    ``make signoff DERIVATIVE=compact SIGNOFF_RUN_ARGS=--record``: a     0           68
      clean rebuild to GDS, ``signoff run`` with ``--record``, and its
      timing table
R2    the own checks and path classes of the same ``make signoff``         (in R1)     (in R1)
R3    ``signoff run signoff/echizen_pip_compact.toml --release``           0           58
====  ==================================================================  ==========  ==========

The script's record (times in UTC)::

    2026-12-27 06:30:26 UTC commit 4843382 Make the patched copy before the derivative's sign-off starts, and give each stamp's new checksums a file of its own shell
    2026-12-27 06:30:26 UTC status:
    2026-12-27 06:30:26 UTC free: 72G in /var/cache, 72G in /var/tmp
    2026-12-27 06:30:26 UTC patched copy exit 0
    2026-12-27 06:30:26 UTC released grades' base layouts and metal ECOs start, beside the derivative's sign-off
    2026-12-27 06:30:26 UTC compact make signoff start
    2026-12-27 07:37:56 UTC compact make signoff exit 0 (sign-off status 0)
    2026-12-27 07:37:56 UTC 1000 base and ECO layouts exit 0: pass base DEF equals release 2.1's, sha256 7f51de0776d9be8b3e9ff8e7a56768c8973451bc27d0d7acee2d1314e7ae0945
    2026-12-27 07:37:56 UTC 1200 base and ECO layouts exit 0: pass base DEF equals release 2.1's, sha256 ab5834bf68f903e02e62a041c543da0f5cf55dc7e40cffd43e73916b56de7672
    2026-12-27 07:37:56 UTC free: 59G in /var/cache, 59G in /var/tmp
    2026-12-27 07:37:56 UTC compact release run start
    2026-12-27 08:35:39 UTC compact release run exit 0
    2026-12-27 08:35:39 UTC free: 52G in /var/cache, 52G in /var/tmp
    2026-12-27 08:35:39 UTC done

The script's ``cd`` named a folder that does not exist (a typing fault in its path) and failed; the
script then ran on in the folder it was started from, the clean checkout, as the commit and the empty
status in its record show. Before each step the build and temporary folders had 59 GB or more free,
and 52 GB at the end. CI (``.ci/run``) passed at commit 4843382 from a clean clone with an empty ``HOME``,
18 of 18 steps in 3,189 s, on cores 10 to 13 beside R1.

Verdicts
--------

==========================  ====================================================
check                       ``echizen_pip_compact``
==========================  ====================================================
sign-off with ``--record``  SIGNOFF PASS, 29 passed (R1); ``make signoff`` exit 0
own checks                  90 of 90 items met (R2)
release run                 SIGNOFF PASS, 30 passed, record 17 of 17 (R3)
released base DEFs          1.0 GHz ``7f51de07...`` and 1.2 GHz ``ab5834bf...``,
                            release 2.1's (own check ``metal_eco_start`` of R0)
==========================  ====================================================

R1 left antenna (the kit has none), frozen, rebuilt and levels not applicable, and record too,
which ``--record`` writes. The release run judges the record as well.

A first release build
---------------------

The same script first ran on a clean checkout of commit eeba675 (runs K0 to K3). Its sign-off run
ended SIGNOFF PASS with 29 checks passed, the released grades' base DEFs had release 2.1's
checksums, and 87 own-check items were met, but the whole-frame run could not start and ``make
signoff`` exited 2. ``make signoff`` starts the whole-frame run beside the layout, and both sub-makes
checked the patched copy's content stamp at the same moment: one moved the other's new checksum file
away (``mv: cannot stat 'build/metal_eco/stamps/source.sha.new'``). The development run C2 had not
met the race. Commit 4843382 makes the copy before ``make signoff`` starts its sub-makes and gives
each stamp's new checksums a file of the shell's own; five rounds of three makes of the copy side by
side then ended clean. The release run K3 of that build was stopped, and the release was built again
from the new commit. CI passed 18 of 18 steps at eeba675 in 3,303 s.

Results
-------

R1's final DEF equals that of the development runs C1 and C2 byte for byte, so the floorplan record
in ``runs/compact_floorplan.rst`` holds for the release.

=======================================  ======================  ======================
figure                                   release 2.1, 1.0 GHz    compact (R1, R2)
                                         (T, U)
=======================================  ======================  ======================
die area                                 20,266.2 um2            17,720.2 um2
starting utilization, with spares        54.01%, 54.44%          61.85%, 62.34%
setup WNS at SS, func                    +42.7 ps (clk_core)     +55.8 ps (clk_core)
hold WNS at FF                           +14.4 ps                +14.1 ps
``clk_core`` latest sink / skew at SS    208.6 / 13.3 ps         185.1 / 17.7 ps
feed nets, worst other loads later       +3.0 ps (6 nets)        +3.1 ps (6 nets)
clock slew at TT                         28.3 ps                 34.5 ps
hold buffers, SLVT cells                 3.34%, 5.59%            3.63%, 7.41%
power at the workload, TT                47.1 mW                 47.0 mW
IR drop VDD / VSS                        1.03% / 0.97%           1.06% / 0.98%
placed cells, synthesized cells          54,009, 44,954          54,241, 44,558
wire length                              317,942 um              312,375 um
whole frame                              96 s, 8,294,400 pixels  95 s, 8,294,400 pixels
                                         match                   match
rtl check points on random runs          289 of 35,868           289 of 35,874
=======================================  ======================  ======================

*ECHIZEN-PIP integration*, The compact derivative, gives the whole table of gains and costs and the
timing by mode and corner.

Not run or open
---------------

- The released levels' sign-off was not run again; their base layouts and metal ECOs were rebuilt
  (R0), and their base DEFs equal release 2.1's.
- The order of the pins along each edge was compared with the released floorplan's by a one-off
  script on run C2's floorplan, not by an own check; R1's DEF equals C2's.
- The congestion map counts routing guides and reads higher than the router's own figures
  (``runs/compact_floorplan.rst``).
- The ``m_axi_arready`` input keeps +105.5 ps of setup at SS against +185.4 ps for the worst
  ``clk_fab`` path of release 2.1; its paths were not examined further.
- The drc check ran its deck on 38 of the die's 190 windows and does not say which; 289 of the rtl
  check's compare points rest on random runs; four mutants survive within the bars; the register
  files' views are typical only.

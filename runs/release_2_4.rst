Release 2.4
===========

Release 2.4 is the hand-off regression: one ``make signoff`` rebuilds all five levels from one
clean checkout, side by side, and each of the five configurations then passes ``signoff run
--release``. Plain ``make signoff`` (``flow/levels.mk``) now does this. It checks free space and
memory, empties every level's folders, makes the patched copy once, and runs the levels as a make
graph in ``build/levels``, each node on cores of its own with four layout threads and the sign-off
command's ``-j`` to match. ``scripts/level_summary.py`` then prints one line a level and fails
when a level failed, missed an own item or lacks its misses in ``signoff/pending``, or, after a
build with ``--record``, when a level's rows in ``runs/signoff.csv`` differ from its run's figures
(added after L1, in commit 66b9f6a).

The release is not made yet. Its first build, run L1, rebuilt every level, and four of the five
signed off, but the 1.0 GHz ECO level's sign-off run was killed when the machine ran out of
memory. This record gives that build, its cause and fix, and the CI runs. The release build
itself is to be run again from a clean checkout of the fixed commit.

Run L1
------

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
~~~~~~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~

Free space fell from 113 GB at the start to 64 GB at 11:15, while the three first runs copied the
project for their faults (each copy about 2.9 GB in ``/var/tmp``, since it holds every level's
flow folder), so the whole build took up to 49 GB at its peak. One level's sign-off folder ends at
4 to 7 GB, of which the faults check's folders are 3 to 6 GB. ``make signoff`` now checks 70 GB of
free space before the chains start. The release 2.3 build folder, two CI clones of earlier
releases and old development folders were removed from the cache folder before L1, which left
113 GB free.

Release runs
~~~~~~~~~~~~

The release script started the release runs of ``echizen_pip`` and ``echizen_pip_1200`` when the
1.0 GHz chain ended, on cores 0 to 2 and 3 to 5. Both were stopped after six minutes, since with
the ECO level failed the build is no release, and no release run of L1 ended. The script also
removed the faults folders of each finished sign-off run, keeping its report, to spare space for
the release runs.

CI
--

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

Not run or open
---------------

- The release build: ``make signoff`` with the memory fix and the five release runs, from one clean
  checkout of the fixed commit, with at most two sign-off runs at a time, make's included.
- The 1.0 GHz ECO level has no sign-off result from L1; its last one is release 2.2's run Z1.
- The memory figures are those that the monitor and the processes showed in L1, not a measure of
  each check.

Release 2.0
===========

Release 2.0 is the block's second revision: release 1.3's read error counts in the sources, and the
register files' and idle registers' clocks gated, built anew in both grades on the frozen outline.
Both grades were built from one clean checkout of commit 33113ec, placed beside the locked limits so
that the lock check compared them, by::

    make signoff SIGNOFF_RUN_ARGS=--record CPUS=2-14 THREADS=4 SIGNOFF_JOBS=12
    make signoff GRADE=1200 SIGNOFF_RUN_ARGS=--record WHOLE_FRAME_SECONDS=10800 CPUS=2-14 THREADS=4 SIGNOFF_JOBS=12

and then judged by ``signoff run --release`` of each configuration, with ``-j 12`` on the same cores.

Runs
----

===  ==============================================================  ============================================  ======
run  what                                                            result                                        time
===  ==============================================================  ============================================  ======
N    ``signoff run signoff/echizen_pip.toml --record`` in            SIGNOFF PASS, 29 passed, 5 not applicable     1,180 s
     ``make signoff``
O    own checks of that ``make signoff``                             83 of 83 items met                            with N
P    ``signoff run signoff/echizen_pip_1200.toml --record`` in       SIGNOFF PASS, 29 passed, 5 not applicable     1,260 s
     ``make signoff GRADE=1200``
Q    own checks of that ``make signoff``                             83 of 83 items met                            with P
R    ``signoff run signoff/echizen_pip.toml --release``              SIGNOFF PASS, 30 passed (record 17 of 17), 4  1,269 s
                                                                     not applicable
S    ``signoff run signoff/echizen_pip_1200.toml --release``         SIGNOFF PASS, 30 passed (record 17 of 17), 4  1,164 s
                                                                     not applicable
===  ==============================================================  ============================================  ======

The 1.0 GHz ``make signoff`` ran from 12:18 to 13:38. Its sign-off run passed (status file 0), no own check missed or failed to run (no own-status file), and its log holds no make error, which are the conditions of a zero exit status. The status itself was not captured, because the script that started the run was stopped at 13:00 to start the 1.2 GHz run beside it. Its whole-frame run took 4,760 s,
against 1,815 s in release 1.3, and so set the length of the run. It ran beside the layout and the
sign-off run, as before, and the slowdown came with the gated clocks; the cause inside the simulator
was not looked into. The run checked all 8,294,400 pixels against the model, none differing, and its
status packet gave 8,294,400 pixels and 8,298,720 active cycles.

The 1.2 GHz ``make signoff`` ran from 13:54 to 15:18 and ended in the same way, its exit status again not
captured, because its starting script was stopped so that the release run could begin beside its
whole-frame run. Its whole-frame run took
4,975 s, with the same results as at 1.0 GHz at 0.833 ns. The whole-frame run's default limit is 5,400 s
(``WHOLE_FRAME_SECONDS`` in the tools' make include), so the 1.2 GHz run was given 10,800 s on its command
line. The 1.2 GHz whole run was started three times from the same checkout:

- at 13:00, with the default limit. It was stopped at 13:23, once the 1.0 GHz whole frame showed
  that the run takes about as long as the limit, and started again with 10,800 s;
- at 13:23. Its sign-off run ended SIGNOFF FAIL on the faults check alone: 12 of its 18 fault copies
  of the project could not be written, ``[Errno 28] No space left on device``, while the other six were
  caught. Old build folders outside the checkout were removed, which freed about 90 GB, and the run
  was stopped at 13:48;
- at 13:54, the run recorded here (runs P and Q), with the build folder emptied by its own first step.

The release run S ran beside the last part of that run, its whole-frame run, once its sign-off run P
had ended, so that no two sign-off runs overlapped. The 1.0 GHz release run R ran from 13:44 to 14:06,
beside the start of the third 1.2 GHz run, whose sign-off run began at 14:00.

CI (``.ci/run``) passed at commit 33113ec from a clean clone with an empty ``HOME`` in 1,635 s, 9 of 9
steps, on two cores beside the runs above.

Trials
------

Three layouts of the tree before the release commit decided the clock-tree stage. Each ran the flow to
the final stage at four threads. The skew is the clock report's, and the slacks are those of every
``clk_core`` path in the path-class step (the layout tool's timing). The first 1.0 GHz layout also had a
whole sign-off run.

==========================================  =============  ===============  ===============  ===============
layout                                      commit         clk_core skew    clk_core setup   clk_core hold
                                                           at SS, 1.0/1.2   at SS, 1.0/1.2   at FF, 1.0/1.2
==========================================  =============  ===============  ===============  ===============
gates fed from the nearest leaf's parent,   6b9c18d        63.9 / 59.9 ps   +25.8 / +23.2    +16.0 / +16.1
up to three nets higher
feed drivers resized to the nearest         96a251d        34.4 / 59.6 ps   +45.2 / +16.6    +16.1 / +16.0
arrival, either way
feed drivers only upsized, past 5 ps        d9af7a0        34.4 / 61.6 ps   +26.4 / +22.7    +16.4 / +16.1
==========================================  =============  ===============  ===============  ===============

On the first layout, eight gates hung on one BUFx4f-driven ``clk_core`` net of the 1.0 GHz tree, and the
400 registers below it landed 40 ps late (a histogram of the clock arrivals put 406 sinks at 220 to
230 ps against 2,457 at 180 to 190). Resizing that driver to BUFx12f took the skew from 63.9 to 34.4 ps.
Resizing either way downsized one feed of the 1.2 GHz tree and landed its macro pin 47.7 ps late at the
tree stage, so the released stage only upsizes. In the 1.2 GHz tree one feed net, already driven by the
largest tree buffer, stays 36.6 ps late, which leaves that grade's skew at 61.6 ps. The whole sign-off
run of the first 1.0 GHz layout passed every check but the record, which had not been written for the
revision yet (setup +32.7 ps, hold +14.8 ps, power 46.7 mW, 17 of 17 faults). The release layouts equal
the third trial's: the clock reports and path classes of runs O and Q read the same figures. The second
layout had 18.8 ps more ``clk_core`` setup slack at 1.0 GHz and 6.1 ps less at 1.2 GHz than the third.
The third was kept because its rule never weakens a feed, and both meet every target.

Sign-off excerpts
-----------------

Run R::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  power        5 of 5 items passed, 718 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       18 of 18 items passed, 399 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS echizen_pip: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run S::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  power        5 of 5 items passed, 645 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       18 of 18 items passed, 300 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS echizen_pip_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures
-------

=======================================  ==========================  ==========================
figure                                   1.0 GHz                     1.2 GHz
=======================================  ==========================  ==========================
setup slack (worst, SS)                  +24.8 ps (clk_fab port)     +32.3 ps (clk_core)
hold slack (worst, FF)                   +12.6 ps (shift)            +14.5 ps
power at the workload (goal)             46.66 mW (60)               48.02 mW (66)
IR drop, VDD / VSS                       1.03% / 0.97%               1.03% / 0.97%
clk_core insertion / skew at SS          200.6 / 34.4 ps             224.0 / 61.6 ps
clock slew at TT                         34.7 ps                     30.3 ps
hold buffers / SLVT cells                3.27% / 5.13%               3.57% / 7.06%
starting utilization                     54.01%                      54.11%
synthesized / placed cells               44,954 / 52,824             45,248 / 53,625
standard-cell area                       8,145.0 um2                 8,238.8 um2
wire length                              309,057 um                  311,324 um
frame cycles (bench)                     8,298,720                   8,298,720
=======================================  ==========================  ==========================

The power, IR drop and timing figures come from runs N and P, the clock, utilization and cell-target
figures from the own checks of runs O and Q.

Timing by mode and corner
-------------------------

Sign-off timing in ps, at each corner with its own parasitics. No endpoint fails, so every TNS is zero.
``path delay`` holds the bounded crossings and asynchronous inputs.

The README's timing tables of release 2.0 were committed in cf3188b with their header and rules but no
rows, and they stayed so until release 2.1. The timing reports of runs N and P were still in the
release 2.0 build folder, and ``scripts/timing_table.py`` wrote the tables below again from them.
Release 2.0's timing stands as that release signed it off: every group met setup and hold in both modes
at every corner.

The 1.0 GHz grade, release 2.0 (run N, commit 33113ec):

=====  ======  ==========  ==============  ===  =======  =============  ===  =======
mode   corner  group       setup WNS (ps)  TNS  failing  hold WNS (ps)  TNS  failing
=====  ======  ==========  ==============  ===  =======  =============  ===  =======
func   SS      clk_core    +36.3           0    0        +33.4          0    0
func   SS      clk_fab     +24.8           0    0        +35.7          0    0
func   SS      clk_pix     +1694.8         0    0        +50.4          0    0
func   SS      path delay  +233.3          0    0        -              -    -
func   TT      clk_core    +306.3          0    0        +23.9          0    0
func   TT      clk_fab     +207.1          0    0        +24.9          0    0
func   TT      clk_pix     +1774.2         0    0        +31.3          0    0
func   TT      path delay  +415.8          0    0        -              -    -
func   FF      clk_core    +449.0          0    0        +15.9          0    0
func   FF      clk_fab     +304.2          0    0        +14.2          0    0
func   FF      clk_pix     +1818.9         0    0        +17.9          0    0
func   FF      path delay  +435.4          0    0        -              -    -
shift  SS      scan_clk    +6074.9         0    0        +22.2          0    0
shift  TT      scan_clk    +6257.0         0    0        +17.4          0    0
shift  FF      scan_clk    +6352.7         0    0        +12.6          0    0
=====  ======  ==========  ==============  ===  =======  =============  ===  =======

func, setup at SS: m_axi_arready to u_axi.owed_zero$_SDFF_PP1_, +24.8 ps

func, hold at FF: u_axi.fifo_wr_data[250]$_DFF_P_ to u_fifo_gfx.g_bank[3].u_ram.u_macro, +14.2 ps

shift, setup at SS: m_axi_arready to u_axi.owed_zero$_SDFF_PP1_, +6074.9 ps

shift, hold at FF: dec1_push_base[2] to u_dec1.push_base[2]$_DFFE_PP_, +12.6 ps

The 1.2 GHz grade, release 2.0 (run P, commit 33113ec):

=====  ======  ==========  ==============  ===  =======  =============  ===  =======
mode   corner  group       setup WNS (ps)  TNS  failing  hold WNS (ps)  TNS  failing
=====  ======  ==========  ==============  ===  =======  =============  ===  =======
func   SS      clk_core    +32.3           0    0        +35.5          0    0
func   SS      clk_fab     +66.7           0    0        +35.5          0    0
func   SS      clk_pix     +1654.5         0    0        +56.3          0    0
func   SS      path delay  +177.6          0    0        -              -    -
func   TT      clk_core    +250.9          0    0        +23.6          0    0
func   TT      clk_fab     +240.9          0    0        +23.1          0    0
func   TT      clk_pix     +1747.2         0    0        +32.3          0    0
func   TT      path delay  +315.6          0    0        -              -    -
func   FF      clk_core    +369.9          0    0        +15.9          0    0
func   FF      clk_fab     +334.2          0    0        +14.5          0    0
func   FF      clk_pix     +1799.0         0    0        +17.4          0    0
func   FF      path delay  +340.4          0    0        -              -    -
shift  SS      scan_clk    +6116.0         0    0        +35.5          0    0
shift  TT      scan_clk    +6288.9         0    0        +23.1          0    0
shift  FF      scan_clk    +6381.0         0    0        +14.5          0    0
=====  ======  ==========  ==============  ===  =======  =============  ===  =======

func, setup at SS: u_cfg.core_cfg[172]$_DFF_P_ to u_window.co[8]$_DFF_P_, +32.3 ps

func, hold at FF: u_axi.fifo_wr_data[58]$_DFF_P_ to u_fifo_inset.g_bank[0].u_ram.u_macro, +14.5 ps

shift, setup at SS: m_axi_arready to u_axi.owed_zero$_SDFF_PP1_, +6116.0 ps

shift, hold at FF: u_axi.fifo_wr_data[58]$_DFF_P_ to u_fifo_inset.g_bank[0].u_ram.u_macro, +14.5 ps

Notes
-----

- In the rtl check of every run, 294 of 35,868 compare points (the fetch engines' ``first_beat`` and
  others) rest on 64 random runs of 20,000 cycles, which found no difference, and not on a proof.
  Release 1.3 had 286 such points.
- The sign-off mutant check's four survivors are those of release 1.2 and 1.3 in both grades
  (``doc/verification.rst``).
- Which DRC windows the samples cover is not reported.

Release 2.2
===========

Release 2.2 adds the discarded-packet flag, bit 34 of status beat 6 (*ECHIZEN-PIP interface*,
Status stream, Discarded configuration packets), to release 2.1's routed layouts of both grades as
a metal-only fix on their spare cells. Release 2.1's sources stay as they are at commit 74b4a34.
The RTL, model and bench changes are the patches in ``eco/``, and the fix is the stage scripts of
``eco/eco.mk`` on the rebuilt base (*ECHIZEN-PIP specification*, Spare cells, Metal-only fixes).

Every figure below comes from one clean checkout of commit 6da3fc9, built beside the locked limits
by one script, which recorded each exit status and the free space before each step.

====  ==================================================================  ==========  ==========
run   command                                                             exit        minutes
====  ==================================================================  ==========  ==========
Z0    ``make metal-eco-views`` and ``make metal-eco-views-1200``, side     0 and 0     10
      by side: both base layouts, the DEF checksums and both ECOs
Z1    ``make metal-eco-signoff-run METAL_ECO_SIGNOFF_RUN_ARGS=--record``   0           45
Z3    ``make metal-eco-own``, beside Z2                                    0           3
Z2    ``make metal-eco-signoff-run-1200`` with ``--record``                0           50
Z4    ``make metal-eco-own-1200``, beside Z5                               0           4
Z5    ``signoff run signoff/echizen_pip_metal_eco.toml --release``         0           47
Z6    ``signoff run signoff/echizen_pip_1200_metal_eco.toml --release``    0           45
====  ==================================================================  ==========  ==========

The free space never fell under 49 GB. Runs ME1 and ME2 are the development builds of the same
stages at 1.0 and 1.2 GHz, whose final DEFs equal those of Z0 byte for byte.

Verdicts
--------

==========================  =======================================  =======================================
check                       1.0 GHz (``echizen_pip_metal_eco``)      1.2 GHz (``echizen_pip_1200_metal_eco``)
==========================  =======================================  =======================================
sign-off with ``--record``  SIGNOFF PASS, 30 passed (Z1)             SIGNOFF PASS, 30 passed (Z2)
own checks                  90 of 90 met (Z3)                        87 of 87 met (Z4)
release run                 SIGNOFF PASS, 31 passed (Z5)             SIGNOFF PASS, 31 passed (Z6)
==========================  =======================================  =======================================

Each sign-off run left antenna (the kit has none), rebuilt and levels not applicable, and record
too, which ``--record`` renews. The release runs judge the record as well: Z5 and Z6 found 17 of 17 and 17 of 17 of
their figures within 2% of ``runs/signoff.csv``.

The base
--------

Release 2.1 kept no DEF or checksum. Its release build was still on this machine, and the rebuilt
final DEFs of both grades equal that build's byte for byte, so the base has release 2.1's placed
cells (54,009 and 53,836), routed wire length (317,942 um and 318,302 um) and timing (runs T and V).
The checksums stand in ``eco/base_def.sha256``, and every build checks the rebuilt DEF against them
before it copies the DEF to ``build/metal_eco_start/GRADE``, the frozen start (own check
``metal_eco_start``). The base level's own sign-off was not run again in this release.

The fix
-------

The equivalence checker, pairing registers by name, found 24,757 points compared, one changed
output (``m_axis_stat_tdata[34]``) and two registers without a partner, the new
``u_status.discard_pending`` and ``u_status.packet_discarded``. Their cones down to registers hold
33 cells of the patched netlist at 1.0 GHz. ``eco/patch_logic.py`` expressed each over the fewest
base nets that the equivalence check proves:

==============================  ==============================================================  =====
point                           base nets read                                                  terms
==============================  ==============================================================  =====
``discard_pending``             commit register's D, the error gate's enable, ``beat_last``      2
                                and ``beat_valid`` QN, the fabric reset synchronizer's QN,
                                ``discard_pending`` QN
``packet_discarded``            ``discard_pending`` QN                                          1
``m_axis_stat_tdata[34]``       the old driver behind its port buffer, the driver of            2
                                ``m_axis_stat_tlast`` behind its port buffer,
                                ``packet_discarded`` QN
==============================  ==============================================================  =====

Synthesis mapped the patch onto 9 spare cells: AOI21, AOI22, two NOR2 and five inverters. Both
grades took all of them, the two flops and three hold pads from group 0, which lies 25.8 um (1.0
GHz) and 28.1 um (1.2 GHz) on average from the 20 and 18 base pins that the patch joins:

=====================  ===========  ======================================  ==========  ==========
spare                  master       function                                1.0 GHz um  1.2 GHz um
=====================  ===========  ======================================  ==========  ==========
``spare_0_inv_3``      INVx1 R      inverts ``packet_discarded`` QN         1.1         1.1
``spare_0_aoi21_0``    AOI21x1 R    bit 34 term                             24.8        21.8
``spare_0_inv_4``      INVx1 R      bit 34 to its port buffer               1.4         1.3
``spare_0_inv_0``      INVx2 R      ``packet_discarded`` D                  1.2         1.0
``spare_0_inv_1``      INVx2 R      error gate's enable                     37.4        37.8
``spare_0_inv_2``      INVx2 SL     commit register's D                     33.3        19.6
``spare_0_nor2_0``     NOR2x1 R     ``beat_valid`` and ``beat_last``        6.0         0.4
``spare_0_aoi22_0``    AOI22x1 R    hold or set of the pending flag         0.6         0.6
``spare_0_nor2_1``     NOR2x1 R     fabric reset, ``discard_pending`` D     5.9         57.0
``spare_0_sdfh_0``     SDFHx1 R     ``discard_pending``                     0.8         0.7
``spare_0_sdfh_1``     SDFHx1 R     ``packet_discarded``                    0.7         1.0
``spare_0_xor2_0``     XOR2x2 R     hold pad on ``packet_discarded`` D      -           -
``spare_0_buf_0``      BUFx4f R     hold pad on ``packet_discarded`` SI     -           -
``spare_0_buf_1``      BUFx2 R      hold pad on ``packet_discarded`` SI     -           -
=====================  ===========  ======================================  ==========  ==========

A distance is that from the spare to the nearest pin of a base net that it joins
(``reports/spares_used.tsv`` in the ECO folder, whose 0.0 for the pads means not measured). Against a
group's 26 logic and flop cells, the fix used all five inverters, both flops, the AOI22, two of three
NOR2, one of two AOI21, the XOR2 and two of four buffers. The mapped netlist asked for five INVx1,
and the group has two, so three inverters are INVx2.

``discard_pending`` is clocked from a ``clk_fab`` register leaf 3.1 um away (1.6 um at 1.2 GHz), and
``packet_discarded`` from the error counts' gated clock, the gate's own output net, 34.2 um (36.7 um)
away. Both joined chain 4 ahead of a fetch-engine flop 1.7 um (1.3 um) away, which grew from 1,580
to 1,582 flops in both grades. The rewiring touched 27 nets, and the router took out the wires of 13 of them and
left no violation.

Frozen check
------------

=================  ==========  ==========
figure             1.0 GHz     1.2 GHz
=================  ==========  ==========
items passed       9 of 9      9 of 9
cells added        0           0
cells removed      0           0
cells resized      0           0
cells moved        0           0
nets rerouted      27          27
=================  ==========  ==========

``make metal-eco-layers`` compares the routing of the final DEF with the start's, layer by layer.
In both grades M1 to M7 and V1 to V6 changed, and V7, M8, V8 and M9 did not, so the fix needs 13
masks. At 1.0 GHz the changes are 121 routing statements on M1 and V1 of 27 nets, 547 on M2, 602 on
M3, 313 on M4, 156 on M5, 64 on M6 and 31 on M7. At 1.2 GHz they are 108 on M1 and V1 of 25 nets,
479 on M2, 411 on M3, 206 on M4, 192 on M5, 126 on M6 and 62 on M7.

Targets before and after
------------------------

Before is release 2.1 (runs T to W), after is release 2.2 (Z1 to Z4).

=====================================  ===================  ===================  ===================  ===================
target                                 1.0 GHz, 2.1         1.0 GHz, 2.2         1.2 GHz, 2.1         1.2 GHz, 2.2
=====================================  ===================  ===================  ===================  ===================
setup at SS (func), worst              +42.7 ps             +42.7 ps             +35.9 ps             +35.9 ps
setup at SS (shift)                    +6.25 ns             +6.25 ns             +6.16 ns             +6.16 ns
hold at FF, both modes                 +14.4 ps             +14.4 ps             +12.8 ps             +12.8 ps
worst setup through the spares, SS     -                    +114.3 ps            -                    +98.9 ps
worst hold through the spares, FF      -                    +18.2 ps             -                    +19.2 ps
hold at FF, flag to copy (D / SI)      -                    +47.0 / +44.8 ps     -                    +38.5 / +37.0 ps
clock latency (sign-off)               190.6 ps             190.6 ps             165.8 ps             165.8 ps
clock skew (sign-off)                  25.1 ps              25.1 ps              20.8 ps              20.8 ps
clock slew at TT                       28.3 ps              29.0 ps              30.0 ps              30.0 ps
clk_fab insertion / skew at SS         214.5 / 19.2 ps      214.5 / 19.2 ps      190.2 / 17.8 ps      190.3 / 17.3 ps
clk_fab sinks                          7,912                7,914                7,912                7,914
clk_core skew at SS                    13.3 ps              13.3 ps              18.9 ps              18.9 ps
feed nets against the base             -                    +0.0 ps, 6 nets      -                    +0.0 ps, 3 nets
static IR drop                         1.03%                1.03%                1.03%                1.03%
power (workload, TT)                   47.1 mW              47.1 mW              48.2 mW              48.2 mW
placed cells                           54,009               54,009               53,836               53,836
wire length                            317,942 um           318,178 um           318,302 um           318,516 um
vias                                   492,004              492,125              490,655              490,795
hold buffers / SLVT cells              3.34% / 5.59%        3.34% / 5.59%        3.28% / 7.92%        3.28% / 7.92%
scan chain 4                           1,580 flops          1,582 flops          1,580 flops          1,582 flops
whole-frame run                        96 s                 94 s                 73 s                 117 s
bench, faults of the fix               12 of 12, none       12 of 12, 10 of 10   12 of 12, none       12 of 12, 10 of 10
=====================================  ===================  ===================  ===================  ===================

The hold of the flag-to-copy path and of the paths through the spares comes from
``make metal-eco-new-paths``, the layout tool's timing with one corner a session, on ME1 and ME2. The
sign-off runs report only each group's worst path, which is a base path in every mode and corner.

Trials
------

ME1 and ME2 ran the stages until they passed. What each trial showed, and its fix:

- The equivalence checker's difference search, which release 1.3 used, now stops at the first
  differing point. The full check reports every differing point and the registers without a
  partner, and ``tools/eco_targets.py`` now reads that report.
- Taken down to registers, the cones held 33 cells, more than a group's 24 logic spares. Expressed
  over the proven base nets, the patch needs 9.
- The first rewiring clocked ``discard_pending`` from the nearest net with a ``clk_fab`` clock pin,
  which clocked only two register gates and arrived 40 ps before the registers' mean. The
  ``clk_fab`` skew at SS rose from 19.2 to 53.7 ps. The stage now takes only nets that clock
  registers, and the skew is 19.2 ps again.
- Without pads, and with the flag on that early net, hold into ``packet_discarded`` at FF was
  -8.0 ps on ``SI`` and +0.1 ps on ``D``. Two buffers on ``SI`` and an XOR2 on ``D``, with its other
  input left on its tie, pad them. With both fixes in, the two paths hold by +47.0 and +44.8 ps
  (+38.5 and +37.0 ps at 1.2 GHz). Whether the pads are still needed once the flag sits on a
  register leaf was not tried.
- The own check ``check_targets`` read the base's floorplan record, which the ECO folder lacked. The
  views target now copies it there.
- The proof of the final netlist against the patched RTL (``make metal-eco-equiv``) ended
  INCONCLUSIVE at 1.0 GHz, with 498 registers found without a partner when the patched synthesis's
  stages served as hints, and after about 10 minutes with no relation between the registers found
  when the base synthesis's stages did. It is no own check. The sign-off equiv check proves the
  final netlist equal to the patched synthesis in both grades.
- The early check of the ECO level on the bare patched synthesis failed in CI at commit 6da3fc9,
  because two of the SDC's exceptions name the scan outputs, which have no chain there. CI now takes
  that netlist through the base flow's placement first, as the base level's early check does.

Not run or open
---------------

- ``make signoff`` now runs the base level, then the ECO level, but the release ran only the ECO
  half (``make metal-eco-signoff-run`` and ``make metal-eco-own``) to land in time. The base level
  was last signed off at release 2.1 (runs T to Y), and its DEFs here equal that release's.
- The own proof of the final netlist against the patched RTL did not finish (above).
- The read-error reset run is not among the ECO's own checks, because it tests base RTL files alone.
- The spare distance of the hold pads is not measured.
- The fix needs 13 of the 17 metal and via masks, because the router takes out and reroutes the
  whole of each touched net. Keeping the untouched part of a net's wiring would save masks and is
  untried.

Discarded-packet flag bench
===========================

Release 2.2 adds the discarded-packet flag in bit 34 of status beat 6 (*ECHIZEN-PIP interface*, Status stream,
Discarded configuration packets). The bench side comes in two patches on the frozen release 2.1 sources,
``eco/model_discard_flag.patch`` and ``eco/tb_discard_flag.patch``, which ``make metal-eco-source`` applies with
the RTL patch to the copy in ``build/metal_eco/src``. Both were written from the interface specification.

How the flag is checked
-----------------------

The model gains a parser of the configuration stream (``config_parser`` in ``model/pip_model_pkg.sv``). It takes
every beat accepted at ``s_axis_cfg_`` and names the beat that ends a discarded packet, with its kind:

======================================  =========================================
packet                                  beat that ends the discard
======================================  =========================================
header with ``tlast``                   the header
header with count 0                     the next ``tlast``
``tlast`` before the last data beat     that ``tlast``
last data beat without ``tlast``        the next ``tlast``
======================================  =========================================

A monitor in the testbench feeds it. It takes ``tready`` at the falling edge of ``clk_fab``, as the driver does,
because the block moves ``tready`` at the rising edge at which a beat is accepted. The parser is cleared while
``rst_fab_n`` is low, and the scoreboard keeps no discard that ends in reset.

The scoreboard keeps the acceptance time of each discard's ``tlast`` beside the error beats and checks bit 34 of
every status packet of every run in the same step as the error counts, with the same event window. A discard
accepted at or before the first ``clk_fab`` edge at which the event's cycle can end counts in that event's
packet, and one after the last such edge counts in the next packet sent. One between the two, where the clocks
cross within 1 ps, may go either way, and the bench carries both outcomes to the next packet as it does for
error beats. A skipped packet needs nothing of its own, because the next packet sent covers every discard up to
its own event. ``rst_fab_n`` clears the discards after the packets already taken are checked.

Runs
----

Every run checks the flag in every packet, so the runs that send only whole packets must see it clear. The
last line of each run gives the count, for example
``discarded-packet flag checked in 99 status packets, set in 31, over 33 discards`` in ``cfgsweep``. Two runs
drive discards:

==========  ===========================================================================================
run         cases, each checked in the packet that the rule names
==========  ===========================================================================================
cfgsweep    the three malformed packets of release 2.1 in one frame (one flag); each of the four kinds
            alone in a frame of its own; two whole packets that write only indexes above 0x1b (from
            0x1c, and 0xfe to 0x100), flag clear; a packet with count 0 whose header, middle beat and
            ``tlast`` lie in three frames, flag only in the packet after its ``tlast``; a discard while
            the status stream is held, so that the next packet is skipped and the flag comes in the
            packet after it; a discarded packet swept one ``clk_fab`` cycle a step across the vsync
            event in the frame after each step of the release 2.1 sweep, with a whole packet right
            behind it
resets      a discard just before ``rst_core_n`` and just before ``rst_pix_n``, each reported after the
            reset; a discard 4 cycles before ``rst_fab_n``, reported in no packet before the reset and
            not in frame 1 after it
==========  ===========================================================================================

The swept discard is a ``tlast`` before the last data beat, two beats long like the swept whole packet, so it
lands at the same edges. The whole packet behind it writes the inset window again with the value it already has,
so its pixels are the same whichever event applies it. The run fails unless one swept discard ends in the event's
own cycle and one in the next, both clear of a crossing (or every step met one), and unless the model saw each
kind at least once. From ``build/h1/bench_1000``:

.. code-block:: text

     75818.4 ns cfgsweep: discard 5 ends at clk_fab edge 3 after the event, so it counts in status frame 43
     80018.4 ns cfgsweep: discard 6 ends at clk_fab edge 4 after the event, so it counts in status frame 47
     50618.4 ns cfgsweep: status frame 22 skipped with the discard pending
     50618.4 ns cfgsweep: the discard (pending over a skipped packet) at   45142.1 ns is reported in status frame 23
    154218.4 ns cfgsweep: status frame 44 after the good packet right after the discarded one has no discarded-packet flag
     53730.4 ns resets: the discard (before rst_core_n) at   34830.9 ns is reported in status frame 7
    103935.4 ns resets: status frame 1 after the rst_fab_n with a discard pending has no discarded-packet flag

The release 2.1 sweep of the whole packet is unchanged and still moves to the next vsync at step 5.
``cfgsweep`` now simulates 156 us instead of 129 us, within its 400 us watchdog, and ``resets`` stays at 130 us.

Faults
------

The faults are patches of the patched copy in ``signoff/faults/metal_eco/``, listed in
``signoff/echizen_pip_metal_eco.faults.toml``, which both ECO levels include. Each was caught by its named run in
the faults check of both grades, with the first error below.

===================  ==========================================  ==========  ==========================================
fault                change                                      run         first error (both grades)
===================  ==========================================  ==========  ==========================================
discard_never        the flag is never set                       cfgsweep    frame 7, flag 0, expected 1
discard_sticky       the flag stays set after a packet takes it  cfgsweep    frame 8, flag 1, expected 0
discard_skipclears   a skipped packet clears the flag            cfgsweep    frame 23 (1 skipped), flag 0, expected 1
discard_noreset      ``rst_fab_n`` leaves the flag set           resets      frame 1 after the reset, flag 1,
                                                                             expected 0
discard_good         every ``tlast`` sets the flag               cfgsweep    frame 1, flag 1, expected 0
discard_bit35        bits 34 and 35 of beat 6 swapped            cfgsweep    frame 7, flag 0, expected 1
discard_header       header with ``tlast`` missed                cfgsweep    frame 9, flag 0, expected 1
discard_count0       header with count 0 missed                  cfgsweep    frame 10, flag 0, expected 1
discard_early        ``tlast`` before the last data beat missed  cfgsweep    frame 11, flag 0, expected 1
discard_missing      last data beat without ``tlast`` missed     cfgsweep    frame 12, flag 0, expected 1
===================  ==========================================  ==========  ==========================================

``discard_bit35`` swaps the two bits of the last beat at the top level instead of in ``status``. The RTL patch of
commit b723326 builds beat 6 with the flag inside the beat select, and that of commit 525b03d adds it behind the
select, so a change at the top level applies to both. The two count-0 and missing-``tlast`` faults add a flop that
remembers which way the parser entered its discard state, which the RTL does not tell apart.

Figures
-------

All commands ran from the project's root (or from a clean export of the commit named), pinned with
``taskset -c 8-13``. Before: the release 2.1 bench on the RTL patch of commit 525b03d. At 1.0 GHz,
``signoff run signoff/echizen_pip_metal_eco.toml --only bench,coverage,mutants --out build/h1/before_1000``; at
1.2 GHz the same for ``signoff/echizen_pip_1200_metal_eco.toml`` into ``build/h1/before_1200``, in an export of
525b03d without the two bench patches. After: the same commands at commit deb9790 with the RTL patch of 525b03d,
into ``build/h1/after_1000`` and ``build/h1/after_1200``. The faults row is that of ``--only faults`` from a clean
export of commit 6da3fc9, into ``build/h1/final_faults_1000`` and ``build/h1/final_faults_1200``.

========================  ====================  ====================  ====================  ====================
item                      before, 1.0 GHz       before, 1.2 GHz       after, 1.0 GHz        after, 1.2 GHz
========================  ====================  ====================  ====================  ====================
bench                     17 of 17 items        17 of 17 items        17 of 17 items        17 of 17 items
lines                     99.32% (1,466/1,476)  99.32% (1,466/1,476)  99.46% (1,468/1,476)  99.46% (1,468/1,476)
branches                  98.80% (576/583)      98.80% (576/583)      99.14% (578/583)      99.14% (578/583)
mutants, all              28 of 30              28 of 30              28 of 30              28 of 30
mutants, control          18 of 20              18 of 20              18 of 20              18 of 20
faults of the flag        none                  none                  10 of 10              10 of 10
``rtl_simulation_s``      35.0                  34.1                  33.9                  28.8
========================  ====================  ====================  ====================  ====================

The new lines and branches covered are the parser's header with ``tlast`` (``cfg_regs.sv`` lines 334 and 335) and
a beat without ``tlast`` in its discard state (line 356). The five branches still open were open before, among
them the parser's unreachable ``default``. ``rtl_simulation_s`` moves with the load on the machine more than with
the bench. The longest run, ``workload``, takes under 8 s of the 40 s that the design description allows a run.

The mutant draw and verdicts are the same before and after, and the draw holds no mutant of the new logic (the
flag's register, its pending bit or ``cfg_discard``), which is why the ten faults above were written. Only the run
named as the first to catch a mutant differs for mutant 16 at 1.0 GHz (``cfgsweep`` instead of ``decoders``) and
for mutants 16, 30 and 108 at 1.2 GHz (``decoders`` instead of ``seek``). The four survivors are those of
release 2.1, with the reasons in *ECHIZEN-PIP verification*, Results: the ``rgb2ycc`` Cb clamp bit, which is
equivalent; the ``pix_issue`` queued first-line flag and the ``cfg_regs`` core-copy enable, which no run that the
RTL passes can show; and bit 21 of the frame pixel counter, which only the whole-frame check reaches.

From a clean export of commit 6da3fc9, ``make metal-eco-source`` and ``--only bench`` passed 17 of 17 items in both
grades (``build/h1/final_bench_1000`` and ``build/h1/final_bench_1200``), and so did the faults check above.
The faults check of both grades also found 10 of 10 caught on an export of commit 90a9e00, whose RTL patch was
still that of b723326, and at commit 9ddb75b, whose ``discard_bit35`` still changed ``status``. On the export of
6da3fc9 the four-state runs, ``make bench-xstate FLOW=build/h1/xs_1000 DESIGN_FILE=designs/echizen_pip_metal_eco.json
XSTATE_RTL=build/metal_eco/src/rtl`` and the same with the 1.2 GHz design description into ``build/h1/xs_1200``,
passed 12 of 12 at 1.0 ns and at 0.833333 ns with no unknown sample.

Specification
-------------

Until commit 6da3fc9 the section said that a flag left pending by ``rst_core_n`` or ``rst_pix_n`` "is reported in
the first packet sent after the frame restart", which could be read as the packet with bit 33 set. It now says
that such a flag is reported in the first packet sent after the reset, by the rule of the section, which can be
the packet before the one with bit 33 set. The bench checks that reading, and the RTL meets it. In ``resets`` the
discard at 34,830.9 ns before ``rst_core_n`` is reported in status frame 7 (0 pixels, bit 33 clear), and bit 33 is
set in frame 8. Before ``rst_pix_n`` the discard at 104,073.4 ns is in frame 11 and bit 33 in frame 12.

Not checked
-----------

- A packet cut by ``rst_fab_n``, whose remaining beats the parser takes as a new packet. The bench sends nothing
  into a fabric reset, and ``resets`` sends its discard 4 cycles before the reset.
- A discard whose ``tlast`` meets a clock crossing within 1 ps. The sweep met none at either grade, and the bench
  accepts both outcomes there.
- Discards that span more than two vsync events, or a packet with the flag skipped more than once in a row.
- The sign-off runs of the bench on the synthesized and final netlists of the ECO levels (check ``gatesim``).

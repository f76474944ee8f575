ECHIZEN-PIP design review
=========================

The plan was checked against the customer's requirements before design work started, by reading it and working concrete cases through it step by step (ordinary operation, limits, errors and mode changes, and the budgets). Only faults that a case could show are listed. A second reading of the plan later added six cases. Each row below gives the failing case, its severity, the fix now in the design, and the test or run that covers it. The fixes are written into *ECHIZEN-PIP specification* and *ECHIZEN-PIP interface*.

Test names are testbench runs (``+test=NAME``), the pair-latency assertion in ``rtl/echizen_pip.sv``, project scripts, or flow runs named by their make target. The last column gives the outcome of the named run and the commit that it ran on. Testbench runs are those of the sign-off bench check at commit 6a18f5e, where all eleven runs pass. Layout figures come from the routed layout of commit 8853356, except where a row names another commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - fix in the design
     - covered by
     - run
   * - 1
     - The odd pixel at the end of a V210 beat interpolates its chroma from the first sample of the next beat. When output credit pauses issue after an odd pixel, that pixel reaches ``chroma_up`` without its right-hand sample.
     - serious
     - A pair issues only when both bank words it needs are in the fetch FIFO. The last pixel of a line or window takes the chroma of its even neighbour.
     - ``+test=chroma``
     - pass
   * - 2
     - Counting the cycles in which the output FIFO had room gives about 14 M cycles a frame on a correct pipeline, and counting credit alone still takes in blanking (about 10.7 M). The figure also came only from the design's counter.
     - serious
     - Active cycles are those with a line requested and not fully issued and issue not blocked by credit. The workload run prints them as ``FIGURE frame_cycles``, and a second run measures the same at the ports with a fast display clock and checks agreement.
     - ``+test=workload``, ``+test=fastpix``
     - pass, 8,298,720 cycles a frame
   * - 3
     - The old pipeline table counted 12 cycles as 11, and the even pixel waits for its partner. With credit per pixel, one freed entry let the even pixel issue while the odd one waited a pixel clock, about 16 cycles against the limit of 13.
     - serious
     - Pairs issue in two consecutive cycles on one reserved entry, and the last blend stage loads the pair write register directly. Read address to output-FIFO write is E0 to E13.
     - pair-latency assertion, live in every testbench run
     - holds in all eleven runs
   * - 4
     - ``rst_pix_n`` alone in mid-frame flushed only the output FIFO, so the next frame opened with lines of the old one. ``rst_core_n`` alone emptied the fetch FIFOs while up to 128 beats a plane were still owed on AXI.
     - serious
     - A reset of any domain is a frame restart in all three. Owed beats are counted and dropped, issue stops, the pipeline drains, the FIFOs are emptied, and all three resume at a vsync chosen by the fab domain.
     - ``+test=resets``, ``+test=minreset``
     - pass
   * - 5
     - ``rst_fab_n`` while a decoder still drives ``push_req`` after seeing ``push_ack`` made the port capture a stale bundle. Resetting ``rel_base`` together with ``rel_req`` corrupted a release that the decoder had already synchronized.
     - serious
     - Handshake bundles have no reset. After the reset the ports wait for ``push_req`` and ``rel_ack`` low, the tables are empty, and every buffer pushed before counts as released.
     - ``+test=decreset``
     - pass
   * - 6
     - A 5 us AXI stall on the main plane underflows the display by about 1,300 pixels, and every later pixel of the frame stays that far late.
     - serious
     - Output-FIFO words carry line-start, frame-start and line-end marks. On a missing pair ``pix_out`` shows fill and drops pairs up to the next line-start mark.
     - ``+test=stall``
     - pass
   * - 7
     - A hidden inset starts no fetch, so no entry is released and decoder 1 blocks once its table is full. Timestamps that jump back freeze the plane and block the decoder.
     - serious
     - Selection and release run at each vsync whether or not the plane is visible. A ``COMMAND`` flush releases a table and loads the display time, for a seek or a splice.
     - ``+test=seek``
     - pass
   * - 8
     - A vsync inside a multi-beat packet applied half of it, and vsync reaches fab and core a few ns apart, so a beat could land in one copy only. The engine then fetched one width while the read side consumed another.
     - serious
     - A packet enters the shadow set only whole, at its ``tlast``. Only the fab domain applies, and the core and pix copies load from its active set by a handshake.
     - ``+test=cfgsweep``
     - pass
   * - 9
     - One plane's bursts fill its FIFO while another plane's beats wait behind them on the shared R channel. RREADY falls, graphics does not arrive and the display path hangs.
     - serious
     - An engine issues a burst only when its FIFO has room for the whole burst beyond the beats still owed, and RREADY stays high outside reset.
     - ``+test=axi``, with an assertion that RREADY is not low outside reset
     - pass
   * - 10
     - A register behind a closed clock gate sees no edge during a synchronous reset and keeps its power-up value, so a table can start with random valid bits.
     - serious
     - The enable of each clock gate includes its domain's synchronized reset.
     - ``scripts/reset_xcheck`` (four-state reset simulation), ``+test=minreset`` from a random start state
     - pass, no control output unknown after reset; ``minreset`` passes
   * - 11
     - Insertion was budgeted at the sink centroid. From the southwest corner the mean comes near 300 ps, so a late group of 150 ps reaches about 470 ps, and an early group pushes the other sinks beyond 350 ps.
     - serious
     - Insertion is budgeted at the latest sink (mean plus 40 ps, and mean plus any late offset plus 20 ps, within 350 ps). A trial tree gives the mean, and offsets are set at SS and scaled to FF by the ratio of mean insertions.
     - ``scripts/clock_report.tcl`` after routing, in ``make signoff``
     - pass in the whole run at 38bac43, 197.1 ps at the latest clk_core sink at SS, 25.1 ps skew, no group needed
   * - 12
     - Each register of the read-advance loop feeds itself, so an offset on the loop leaves its slack unchanged and only moves hold.
     - moderate
     - The loop registers sit together in ``pix_issue`` at zero skew. The first skew candidate is a late bank ``rclk``, paid from the read-data path (about 550 ps spare).
     - routed timing of each path class from ``make path-classes`` (``scripts/path_classes.tcl``), in ``make signoff``
     - the loop has +152.0 ps at SS and the read request +575.3 ps in the whole run at 38bac43, so no group is scheduled (specification, Skew schedule)
   * - 13
     - ``clk_pix`` holds about 5% of the flops, so with chains kept inside domains it cannot have a chain within 10% of the others.
     - minor
     - Chains are balanced within each domain, and each domain's chain count follows its flop count.
     - ``scripts/check_placement.tcl`` (``make check-placement``, in CI)
     - pass at the first placement (c0b67db), two clk_core chains, five clk_fab chains and one clk_pix chain, each domain balanced within one flop
   * - 14
     - The ``dec*_`` inputs had no bound, and clock groups between the three clocks would remove the bound that the crossings need.
     - moderate
     - No clock groups. Each crossing and each ``dec*_`` port gets ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - ``signoff run --early`` (``make ci-early``) and the unconstrained-endpoint check of ``make ci-flow``
     - the early run passes once the port entries are configured, and ``constrained`` passes on the routed layout

Second review
-------------

These cases were found by reading the plan after the first review. Each was already settled by the design in the specification, and each has a test that would show the fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - outcome in the design
     - covered by
     - run
   * - 15
     - A seek flushes the main table while buffer A is shown. The decoder needs several frames to deliver the new position, A repeats meanwhile, and the decoder already owns A again and writes into it while it is on screen.
     - serious
     - Settled. The shown frame is not a table entry and stays with the compositor. A flush releases only table entries, and the shown frame is released once its replacement's fetch has begun.
     - ``+test=seek``, whose memory model scrambles a buffer when it is released
     - pass
   * - 16
     - One display time serves two decoders with unrelated time bases (main near 1,000,000, inset near 50,000,000). Either no inset entry is ever due and decoder 1 blocks, or every main entry is due at once. A seek on main also moves the inset's time.
     - serious
     - Settled. Each decoder has a display time (``DTIME0``, ``DTIME1``) advanced by its frame duration (``FRAME_DUR0``, ``FRAME_DUR1``), and a flush loads only its decoder's time.
     - ``+test=decoders`` with unrelated time bases
     - pass
   * - 17
     - Decoder 0 holds ``push_req`` against a full table when ``rst_fab_n`` is asserted alone. After the reset ``push_ack`` is low and the port waits for ``push_req`` low, which the decoder lowers only after ``push_ack``, so both wait. Leaving the reset with ``push_ack`` high would instead show an idle decoder a stale acknowledge.
     - serious
     - Settled. ``push_ack`` resets low. A ``push_req`` that is high after the reset is answered with ``push_ack`` without storing the entry, and that buffer counts as released.
     - ``+test=decreset``
     - pass
   * - 18
     - Issuing pairs from an unpack buffer breaks the 13-cycle limit. A V210 bank word holds three pixels, so the third is written 14 cycles after its read address, and waiting for the next chroma word adds more.
     - serious
     - Settled. Issue is decided on fetch-FIFO occupancy, and each pair reads the two bank words it needs at E0 and E1, reading shared words again. The output-FIFO write is at E13.
     - pair-latency assertion in every run, ``+test=workload`` for the line-start cost
     - pass, 8,298,720 cycles a frame
   * - 19
     - An underflow from the middle of line 100 to the middle of row 102 realigns on the mark of line 101, which appears on row 103. The rest of the frame sits two rows low, its last lines are still queued at vsync, and the next frame starts behind them.
     - serious
     - Settled. A line-start mark missing at pair clock 0 gives fill to the end of the frame and a frame restart, which empties the FIFOs before the next frame is fetched.
     - ``+test=stall`` with an underflow longer than a line
     - pass
   * - 20
     - ``rst_core_n`` ends just before vsync. In fab the vsync toggle and the core reset flag pass through separate synchronizers, so fab can skip the frame on which core resumes. A settings toggle can also be lost when core's stored value resets to the toggle's new value.
     - serious
     - Settled. The fab domain owns the restart. It reloads both settings copies by a full handshake after both other domains report held, and then lowers ``hold`` at its next vsync event.
     - ``+test=resets``, ``+test=minreset`` in each cycle of a transfer between clocks
     - pass

1.2 GHz grade
-------------

The 1.2 GHz grade was made without changing the RTL, so its cases were worked through its constraints, layout and bench alone. Each has the run that shows it. Runs D and E are the whole run of ``make signoff GRADE=1200`` at commit 37e1bc4, the commit of release 1.2, and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - outcome in the design
     - covered by
     - run
   * - 21
     - At 1.2 GHz a 297 MHz pixel clock spans 4.04 core cycles, a ratio that no released run uses. Issue, output credit and the pair write are timed in core cycles, so a fault at that ratio would show in no released run.
     - moderate
     - No change. The bench keeps the grade's period. ``workload`` and ``stall`` run at 4.04 core cycles a pixel clock, the others at 1.92 to 9.6.
     - sign-off bench check, all twelve runs at 0.834 ns
     - run D, 12 of 12 pass
   * - 22
     - The sign-off bench cannot run at the grade's period. Every run sets ``clk_core`` to 1.0 ns at bring-up after reading ``+period_ns``, so the grade's bench check fails its clock item.
     - moderate
     - Settled in release 1.2. Bring-up keeps the period of ``+period_ns`` and uses its own 1.0 ns only without it (case 26).
     - sign-off bench check, item ``clock/clk_core``
     - run D, pass
   * - 23
     - The crossing bound on ``u_issue.line_cover`` (from ``u_timing.line_req_first``) had +177.6 ps against 1,000 ps and moves with the period, which leaves about +11 ps on the released netlist.
     - moderate
     - The bounds derived from the ``clk_core`` period move with it in the functional SDC, and synthesis and layout of the grade see them.
     - sign-off slack, group ``path delay``
     - run D, +182.3 ps at SS on that path
   * - 24
     - The switching current rises by about a fifth, so the released 2.24% drop on ``VDD`` scales to about 2.7%, near the 3% share.
     - moderate
     - No change to the straps. The sign-off drop now holds the workload's activity at the grade's period.
     - sign-off ir check
     - run D, 2.49% on ``VDD``
   * - 25
     - A late offset that relieves the pixel units moves hold onto their short neighbours, the ``clk_fab`` write data into the banks, the scan chains, and ``raddr`` and ``ren``.
     - moderate
     - No group is scheduled, because synthesis at the period closed every class.
     - path classes and the clock report's offset check
     - run E, hold at FF +16.1 ps or more on each

Release 1.2
-----------

Three findings on release 1.1, each with its fix and the check that covers it. Runs A and B are the whole run of ``make signoff`` at commit 37e1bc4 and its own checks, and runs D and E those of ``make signoff GRADE=1200``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - outcome in the design
     - covered by
     - run
   * - 26
     - Every run of the bench set ``clk_core`` to 1.0 ns at bring-up after it had read ``+period_ns``, so the 1.2 GHz grade was never simulated at its period by the sign-off command, and its power and IR drop held 1.0 GHz activity.
     - serious
     - Fixed in the bench. Bring-up keeps the period of ``+period_ns``. ``chroma`` holds its long core reset for 11 us at any period, which it had held only at 1.0 ns.
     - sign-off bench check, item ``clock/clk_core``; sign-off power and ir checks
     - runs A and D, pass
   * - 27
     - In four-state simulation every run showed unknown pixels in the frames before the inset first showed a frame, because the blender multiplied an inset pixel that no fetch had loaded by a coverage of zero.
     - moderate
     - Fixed in the RTL. The blender takes the border colour for the inset pixel while the inset is off (``runs/xstate_trace.rst``).
     - ``make bench-xstate``, all twelve runs in four states
     - runs B and E, 12 of 12 pass
   * - 28
     - The frame-cycle figure was four measured lines times 540, and no run issued a whole frame, so a fault that shows only past 2,097,152 pixels, such as bit 21 of the frame pixel counter, survived.
     - moderate
     - No change to the RTL. One whole 3840x2160 frame is simulated and compared pixel by pixel at each grade's period.
     - ``make whole-frame``
     - runs B and E, 8,298,720 cycles in both

Release 1.3
-----------

Failure cases of the read error counts and of their ECO, and the two findings on release 1.2 that came with it. The ECO's make targets and checks named here are those of commit ee9a173, which release 2.0 retired. Runs G and J are the sign-off runs of the ECO levels in the whole runs of ``make signoff`` and ``make signoff GRADE=1200`` at commit ee9a173, and runs H and K the own checks of the same runs. Each of those runs rebuilt its frozen level, which the sign-off command did not judge again because it equals release 1.2's layout byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - outcome in the design
     - covered by
     - run
   * - 29
     - The new counts leave the block only through bits 47:40 of ``m_axis_stat_tdata``. An ECO that brought in only the cones of the new registers would leave those outputs on their old drivers, which give zero.
     - serious
     - The functional difference of the frozen and the patched netlists, with registers paired by name, lists the eight output bits as changed, and their cones are brought in with the new registers' cones. The eight or nine cells that drove them before are removed.
     - sign-off equiv and rtl checks of the ECO level; the status checks of every bench run
     - runs G and J, pass
   * - 30
     - Error beats counted for a frame whose packet is cut by ``rst_fab_n`` before it is sent whole could be reported in the next packet, or lost without the interface saying so.
     - moderate
     - Specified: ``rst_fab_n`` clears the counts, and such beats are never reported. ``rst_core_n`` and ``rst_pix_n`` alone leave the counts running.
     - ``+test=resets``, each reset alone with error beats around it and in the first accepted cycle after it
     - runs G and J, pass
   * - 31
     - The sign-off command runs at most twelve bench runs, and the bench already had twelve, so separate runs for the new cases would break the design check.
     - moderate
     - The new cases are in the ``axi`` and ``resets`` runs, and every run checks the counts of each packet it receives.
     - sign-off design and bench checks of the ECO levels
     - runs G and J, pass
   * - 32
     - Frozen routing layers that carry signals would forbid any ECO wire, and frozen layers that the router may touch would not hold.
     - minor
     - Only the supply-only layers M8, M9, V7 and V8 are frozen. Signals stay on M2 to M7.
     - sign-off frozen check, items ``layer/M8`` to ``layer/V8``
     - runs G and J, pass
   * - 33
     - If ``make signoff`` rebuilt a frozen database that differs from release 1.2's, the ECO would be applied to another layout than the released one.
     - serious
     - The own check ``eco_start`` compares the frozen build's placed cells and wire length with release 1.2's, exactly, before the ECO level is judged.
     - ``make eco-start-check``
     - runs H and K, pass
   * - 34
     - The workload scene's inset crop (x 12, 960 pixels, rows of 2,560 bytes) runs past its source row. The model read each row apart, so the workload run checked no inset video pixel, and the whole-frame run used a stride of 2,592 bytes.
     - moderate
     - Specified: a line that runs past its row shows the bytes that follow in memory. The model reads by byte address, the workload run shows and checks inset video pixels, and the whole-frame run uses 2,560 bytes.
     - ``+test=workload``; ``make whole-frame`` of the ECO levels
     - runs G, H, J and K, pass
   * - 35
     - The 1.2 GHz grade's bench ran ``clk_core`` at 0.834 ns, two halves of 417 ps, slower than the grade's 0.8333 ns.
     - minor
     - The patched bench splits the period into whole ps and cuts it down, 417 and 416 ps at 0.833333 ns.
     - sign-off bench check of ``echizen_pip_1200_eco``, item ``clock/clk_core``
     - run J, pass
   * - 36
     - Hanging each new flop on the leaf of its nearest ``clk_fab`` flop put most of them on one leaf, and its sinks reached a clock slew of 86.6 ps at TT, over the 60 ps limit, in the first ECO trial.
     - serious
     - Each leaf takes at most two new flops, so the 51 flops hang on 26 leaves.
     - sign-off clocks check of the ECO levels
     - runs G and J, pass
   * - 37
     - Joining the new logic straight to ``m_axi_rvalid`` and ``m_axi_rid`` left ports that meet logic with no buffer between, in the second ECO trial.
     - moderate
     - Port leaves join the end of the port's buffer chain, and ``m_axi_rresp[1]``, which had no load, gets a buffer at its pin.
     - sign-off electrical check, item ``port_buffers``
     - runs G and J, pass
   * - 38
     - The first ECO RTL took the error counts at ``frame_start``, one cycle after the event cycle in which a configuration ``tlast`` already waits, so a beat accepted in the cycle after that event counted in the packet of the frame that ended there.
     - moderate
     - Fixed in the ECO's RTL patch. ``status`` takes the counts at ``apply``, when the stream is idle or sends its last beat.
     - ``+test=axi``, beats held to each ``clk_fab`` edge around the event; ``+test=cfgsweep``, the event cycle at the ports
     - runs G and J, pass

Release 2.0
-----------

Failure cases of the second revision, which gates the register files' clocks and the clocks of idle registers, and of the fold of release 1.3's patches into the sources. Runs N and P are the sign-off runs in the whole runs of ``make signoff`` and ``make signoff GRADE=1200`` at commit 33113ec, runs O and Q the own checks of the same runs, and runs R and S the release runs of both configurations on that build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - outcome in the design
     - covered by
     - run
   * - 39
     - A register-file clock pin loads about 25 fF, and its gate's wire adds to that, close to the 46.08 fF that the Liberty allows ICGx1 at SS. A weak gate would land the pin late, against the 80 ps skew and 350 ps insertion limits and the less than 20 ps of hold at the macro inputs at FF.
     - serious
     - Each register-file gate is ICGx4 and drives one pin. The RTL instantiates the RVT cell and the clock-tree stage swaps it for the tree's SLVT flavour.
     - clock report, insertion and skew of each clock at SS and FF; sign-off clocks check, clock-pin slew; path classes, each macro pin's offset from the register mean
     - runs N to Q, pass
   * - 40
     - The clock-tree stage took each macro clock pin off its net and hung it on the nearest register leaf. Behind a gate that search finds no register, and the tree builder would give the gates a tree of their own, clocked well before the flops.
     - serious
     - The stage finds each gate as the driver of a macro clock pin, takes its clock input off the tree before the trees are built, moves it beside the pin and feeds it from the net that lands the pin nearest its clock's register mean.
     - the stage's log (26 gates, each pin's offset); clock report; path classes
     - runs N to Q, pass
   * - 41
     - A gate and its wire load the tree net that feeds it. On the first layout with the gates, eight gates on one BUFx4f-driven ``clk_core`` net put 400 registers 40 ps late, and ``clk_core`` skew read 64 ps at SS.
     - moderate
     - The stage upsizes each feed net's driver where its other loads land more than 5 ps after their arrival before the gates.
     - clock report, ``clk_core`` skew at SS and FF
     - runs O and Q, pass
   * - 42
     - A gate's clock pin comes earlier than its macro's by the gate's delay, so an enable that meets setup at the macro could miss it at the gate.
     - moderate
     - Every enable comes from a register or a short decode of registers, except the status errors gate's, which takes ``m_axis_stat_tready``. The gate enables are two path classes of their own.
     - ``make path-classes``, classes ``macro_gate`` and ``register_gate`` at SS and FF in both modes; sign-off slack check
     - runs N to Q, pass
   * - 43
     - The multiplexers that a gated group no longer needs free area on the frozen outline. Gating every candidate would take the 1.0 GHz grade's start below the placement check's 53%.
     - moderate
     - The fetch engines' settings and the status packet are gated. The buffer tables, whose multiplexers free about 200 um2, and the configuration registers stay ungated. Both grades start between 53% and 55%.
     - own check ``check_targets/start_utilization``; sign-off placement check
     - runs N to Q, pass
   * - 44
     - A gated register that loads in reset would miss its reset if the gate were closed then.
     - moderate
     - ``current_gfx_base`` is the only gated register with a reset value, and its enable holds the domain's reset. The register files hold no reset state, so their gates have no reset term.
     - ``make reset-xcheck`` (four-state reset of the netlist); ``+test=resets`` and ``+test=minreset``
     - runs N to Q, pass
   * - 45
     - A gated flop that no shift clock reached would break its chain.
     - serious
     - The test enable of every gate is ``scan_en``, and every gated flop stays on its chain.
     - ``make scan-shift`` (shift of every chain through the netlist); sign-off slack check in shift mode
     - runs N to Q, pass
   * - 46
     - The status packet's registers drive ``m_axis_stat_tdata``. Behind their gates they could land outside the sign-off bound for port registers of ``clk_fab``.
     - moderate
     - The tree builder balances the gated subtrees against the free branches of ``clk_fab``.
     - sign-off clocks check, port registers at every corner
     - runs N and P, pass
   * - 47
     - A flop whose load enable qualifies a crossing would hide the qualifier from the crossing check if its clock were gated.
     - moderate
     - ``core_pixels``, ``core_active`` and ``packet_underflow`` keep a free clock and their multiplexer.
     - sign-off crossings check
     - runs N and P, pass
   * - 48
     - The equivalence check compares the netlist with the gated RTL, so it cannot show that a gated register file sees the same edges with its enable high as before.
     - serious
     - The register-file model samples its enables only at clock edges and keeps its read data while idle, so the gating changes no pixel.
     - sign-off bench check (12 runs on the RTL) and gate-level runs (the netlist)
     - runs N and P, pass
   * - 49
     - The missing reset of ``error_beat`` was taken as equivalent, but it lets a beat accepted in the cycle before the synchronized fabric reset falls count after the reset. No run of the locked bench fails on it.
     - moderate
     - The RTL has the reset. The project's directed run of ``axi_read`` and ``status`` across a fabric reset catches the fault, and the faults entry ``beatnoreset`` named it in release 2.0. From release 2.1 the bench catches it too (row 52).
     - ``make read-error-reset``; sign-off faults check, 18 faults
     - runs N to Q, pass
   * - 50
     - The kit's cell models cover only the RVT cells, so an SLVT gate in the RTL stopped the project's own RTL runs (four-state runs, whole frame, gate rates) from compiling.
     - minor
     - The RTL instantiates ``ICGx4_ASAP7_75t_R``, and the layout swaps its flavour.
     - ``make bench-xstate``, ``make whole-frame``
     - runs O and Q, pass
   * - 51
     - The lock now holds the bench with a ``tb/pending`` of one row ``*``, and the sign-off command refuses to start when ``tb/pending`` and ``signoff/pending`` both exist.
     - minor
     - The lock is copied without its pending list, and ``signoff/pending`` is the project's one list of open items. It is empty at release 2.0.
     - sign-off lock check, items ``files`` and ``pending``
     - runs N to S, pass

Release 2.1
-----------

Findings on release 2.0, each with its fix and the run that covers it. Runs T and V are the sign-off runs in the whole runs of ``make signoff`` and ``make signoff GRADE=1200`` of release 2.1, runs U and W the own checks of the same runs, and runs X and Y the release runs of both configurations on that build. Runs SC1 to SC10 are the spare-cell runs of ``runs/spare_cells.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - fix in the design
     - covered by
     - run
   * - 52
     - No bench run accepts an error beat at the ``clk_fab`` edge at which the synchronized fabric reset asserts, the second edge with ``rst_fab_n`` low. A beat accepted there sets ``error_beat``, and without its reset the flag counts in the first packet after the reset, so the bench missed the fault ``beatnoreset``.
     - moderate
     - The ``resets`` run holds an error beat valid across that edge, checks that it was accepted there, and checks that the first packet after the reset counts no error beat. A beat at the third edge, when the flag is already held in reset, passes on the fault, so the case names the second edge.
     - ``+test=resets``; sign-off faults check, where ``beatnoreset`` names ``bench:run/test=resets``; ``make read-error-reset`` stays as an own check
     - runs T to W, pass
   * - 53
     - The README's timing tables of release 2.0 were committed without rows. A table written from the sign-off command's run folder is lost when that folder is emptied by the next run.
     - minor
     - ``make signoff`` writes the table of its own sign-off run into ``build/flow/own/timing_table.rst`` (``build/flow_1200/own`` for 1.2 GHz), beside the own checks' rows, with its generator, run folder, verdict and commit. The documents copy it before a release run or a clean.
     - ``make signoff``; ``scripts/timing_table.py`` stops when the run's report is missing
     - runs T and V, tables in the integration notes (Measured timing and power)
   * - 54
     - The whole-frame run took 4,760 s and 4,975 s against a 5,400 s limit. The kit's clock-gate models (a primitive latch table and timing checks) hold the simulator at its slow pace, and each of the 44 gates works on every edge of its free clock.
     - moderate
     - The whole-frame run uses the bench's own two-state models of the two gate cells, with the same function and no primitive table or timing check. The same logs as with the kit's models, the bit-21 fault still caught. Its limit is 900 s.
     - ``make whole-frame`` at both grades (``runs/whole_frame_speed.rst``)
     - runs U and W, pass
   * - 55
     - Spare flops are scan flops with their clock tied. The scan stitch stops on a scan flop whose clock reaches no clock port, the placement check wants every scan flop on a chain, and the clock report counts every register clock pin as a sink.
     - moderate
     - The spares are inserted after the stitch, locked and set dont_touch. The placement check and the clock report leave a spare flop out only while its ``SI`` or ``CLK`` is on its tie, so a flop that a fix puts on a chain and a clock counts again.
     - ``make check-placement``, ``make scan-shift``, the clock report; sign-off structure, rtl, equiv, constrained and clocks checks
     - runs SC1 to SC6, T to W, pass
   * - 56
     - A metal-only fix checked with ``except`` on the spares could resize, swap or remove a spare without the frozen check seeing it.
     - serious
     - The specification gives a fix's frozen table with ``base_layers``, ``pins``, ``pin_order`` and ``outline`` and no ``except``. ``base_layers`` compares cells and places, fill included, so a spare rewired in metal passes and a resized one fails. A metal-only fix runs no repair that resizes, swaps or adds cells.
     - sign-off ``frozen`` of both ECO levels, with no ``except`` and ``cells_resized`` held to 0
     - runs Z1 and Z2
   * - 57
     - A register-file gate with up to 110 um of wire on a shared tree net delays every other sink of that net. Seven gates on one 1.2 GHz net put 334 ``clk_core`` registers 36.6 ps late behind the largest tree buffer, and the skew was 61.6 ps.
     - moderate
     - The gates on one net within 50 um share a feed buffer of their own beside the net's driver, and early gates get a chain on that buffer's net. Every feed net's other loads must land within 5 ps of their arrival before the gates.
     - own checks ``feed_nets`` and ``clock_report``
     - runs U and W, pass
   * - 58
     - Release 2.1 discards a malformed configuration packet whole and shows nothing at the ports, so software cannot tell that its settings will never apply.
     - moderate
     - Release 2.2 sets bit 34 of status beat 6 when a packet was discarded since the last packet sent (*ECHIZEN-PIP interface*, Discarded configuration packets), as a metal-only fix on the spares of release 2.1.
     - every bench run checks bit 34 of every packet; ``cfgsweep`` and ``resets`` drive each kind of discard, both event cycles and the resets; ten faults in ``signoff/echizen_pip_metal_eco.faults.toml``
     - runs Z1 and Z2
   * - 59
     - A flag taken into the packet with the other packet fields, at ``frame_start``, lands a discard whose ``tlast`` comes in the cycle after the vsync event one packet early, since the error counts close one cycle sooner, at ``apply``.
     - moderate
     - ``discard_pending`` is taken into ``packet_discarded`` at ``error_capture``, on the error counts' gated clock, and ``cfg_discard`` comes from the beat registers with the same latency as ``error_beat``.
     - ``cfgsweep`` puts a discard's ``tlast`` in the event's own cycle and in the next, and every run checks bit 34 by the error beats' event-cycle rule
     - runs Z1 and Z2
   * - 60
     - A metal-only change cannot add the buffer that the electrical check needs at a port, so a patch joined on the port net of ``m_axis_stat_tdata[34]`` would drive the port without one.
     - serious
     - The rewiring stage moves the input of the port's own buffer to the patch's output, and the patch reads the old driver behind that buffer.
     - sign-off ``electrical`` and ``equiv``; ``eco/3_rewire.tcl`` stops on a port without a port buffer
     - runs Z1 and Z2
   * - 61
     - The fan-in cones of the new registers and bit 34, taken down to registers, hold the beat select and the parser's count compare, 33 cells in the 1.0 GHz patched netlist, more than a spare group holds.
     - moderate
     - ``eco/patch_logic.py`` expresses each changed point over the fewest base nets that the equivalence check proves equal to an RTL signal (a register's D or QN, a clock gate's enable, a port buffer's input), by exact enumeration of the point's support. The patch reads the commit register's D, the error gate's enable, the old driver of bit 34 and the driver of ``tlast``, and maps onto 9 spares.
     - sign-off ``equiv`` against the resynthesized patched RTL; own check ``metal_eco_equiv``
     - runs Z1 and Z2
   * - 62
     - A frozen check that names M1 among its unchanged layers cannot pass, because each via that joins a spare's pin or cuts it from its tie changes the metal on both its sides.
     - minor
     - The ECO levels freeze only M8, M9, V7 and V8, which the report of changed layers (``make metal-eco-layers``) finds unchanged. The fix changes M1 to M7 and V1 to V6, which are its masks.
     - sign-off ``frozen``; ``eco/changed_layers.py``
     - runs Z1 and Z2
   * - 63
     - The compact derivative runs on the patched copy of the RTL in ``build/metal_eco/src``, and the 18 faults of ``signoff/echizen_pip.faults.toml`` patch ``rtl/``, which its runs never read, so as they stand no run of the derivative could catch them.
     - serious
     - The derivative reads the sources, in which the flag is folded from release 2.4 on, and its configuration includes the level's faults file of 32, whose patches apply to ``rtl/``. In release 2.3 ``make compact-faults`` retargeted the 18 patches to the patched copy in ``signoff/faults/compact/``, which left the tree with the fold.
     - sign-off ``faults`` of ``echizen_pip_compact``: each patch applies to the sources and fails its named run
     - runs C3 and R1 (release 2.3), L3
   * - 64
     - A derivative that shares the flow's stage scripts can move the released levels' layouts, and with them the base that a later metal-only fix of a released grade must start from.
     - serious
     - The derivative's differences live in code paths that its settings select (``fp_pin_order_file``, the derivative's own settings file and schedule); the released levels take every path as before. ``eco/base_def.sha256`` is not edited.
     - the released grades' base layouts rebuilt with the derivative's scripts, their DEFs against ``eco/base_def.sha256`` (``make metal-eco-views`` of each grade)
     - runs B1 and R0
   * - 65
     - Sizing the derivative's regions by the synthesized area undercounts them by a quarter: release 2.1's 6,649.3 um2 synthesized became 8,291.6 um2 routed, and at 62% start the west region alone cannot hold the control units.
     - serious
     - *ECHIZEN-PIP specification*, Compact derivative: a density budget per region with the routed growth of 1.247 and a routed ceiling of 80%, which moves ``status`` to the north band and the rest of the control units that the west cannot take to the west end of the south band. The floorplan was judged at global route before detailed routing.
     - ``scripts/region_density.tcl`` at placement and routed; ``make global-route-check`` with its congestion map (``runs/compact_congestion.png``)
     - runs C1 and C2
   * - 66
     - A derivative chosen by editing the grade's settings, or by a variable that sub-makes do not see, would build in the released level's folder and sign off the wrong level, or let ``make signoff`` run the metal ECO on it.
     - moderate
     - ``DERIVATIVE=compact`` sets the level, design file, settings file, build folder, picture and the patched copy's folders, is exported to every sub-make, and ``-compact`` targets pass it as the ``-1200`` ones pass the grade. ``make signoff`` of a derivative runs its own sign-off and own checks and no metal ECO step.
     - ``make signoff DERIVATIVE=compact`` from a clean checkout; CI steps ``bench-compact`` to ``early-compact``
     - runs R1 and R2
   * - 67
     - The own checks held the starting utilization to a hard-coded 54% and the bank row to a third of the core, so the derivative would fail them at its planned 62% and its row start, or they would have to be dropped for it.
     - moderate
     - ``check_targets`` reads the target from ``fp_utilization`` and the placement check reads the row's west limit from ``fp_fifo_west_fraction``, both stated in the specification for each level; no row is dropped.
     - own checks ``check_targets/start_utilization``, ``check_targets/start_utilization_spares`` and ``check-placement``; each fails on the derivative's layout judged against the released level's settings
     - runs C4 and R2

Release 2.4
-----------

Findings on the hand-off regression, in which one ``make signoff`` rebuilds all five levels side by side, and on two port figures of the derivative. Run L1 is that ``make signoff`` with ``--record`` from one clean checkout of commit 8d9c5f1, in which four levels signed off and the 1.0 GHz ECO level's sign-off run was killed when memory ran out (row 77). Runs CI1 to CI4 are ``.ci/run`` from clean clones (``runs/release_2_4.rst``). The release build with the fix of row 77 has not been run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - fix in the design
     - covered by
     - run
   * - 68
     - No checksum of the ECO levels' or the derivative's final DEF was kept, so a rebuild that moves one of those layouts would pass unnoticed as long as the sign-off command passes it.
     - moderate
     - ``runs/final_def.sha256`` holds every level's final DEF checksum, and ``make signoff`` prints each level's checksum against it. From release 2.4 on it holds the three levels' checksums of trial T1; the base-DEF check of ``eco/base_def.sha256`` left the build with the ECO levels.
     - ``scripts/level_summary.py`` in ``make signoff``; own check ``metal_eco_start/def`` of both ECO levels
     - L1
   * - 69
     - The derivative's pin order was compared with the released one by a one-off script, so a later rebuild could move a pin to another edge or out of order unnoticed.
     - moderate
     - ``signoff/echizen_pip_compact.toml`` has a ``[frozen]`` table that keeps ``pin_order`` against the 1.0 GHz base DEF that ``eco/base_def.sha256`` checks, and no own check. ``make signoff`` of the derivative, alone or with every level, makes that DEF before the derivative's sign-off starts.
     - sign-off ``frozen`` of ``echizen_pip_compact``, item ``pin_order``
     - trial on release 2.3's layouts, L1
   * - 70
     - A release build stopped by the end of the machine's runs loses what its checkout held if the checkout lies outside the machine's cache folder, among it the ``runs/signoff.csv`` that ``--record`` wrote, and a build resumed in place mixes stages of two starts.
     - moderate
     - The release checkout itself lies in the machine's cache folder. ``make signoff`` empties every level's folders and the patched copy before the chains start, so a stopped build is started again, not resumed.
     - the release record: commit and status of the checkout before and after
     - L1
   * - 71
     - The faults check copies the project for each of 84 faults over five levels, and in release 2.0 two overlapping sign-off runs filled the disk.
     - serious
     - ``make signoff`` checks 70 GB of free space before the chains start and stops below it. Run L1 took up to 49 GB, since each fault's copy of the project holds every level's flow folder (about 2.9 GB). Each node logs the free space at its start and end. Earlier release builds were removed from the cache folder once their checksums were taken.
     - the floor check of ``make signoff``; free space every 30 s through run L1
     - L1
   * - 72
     - With five levels in one build, a level that fails could be missed among the others' passes and the build still be taken for the hand-off.
     - serious
     - ``make signoff`` prints one line a level (verdict, checks passed, own items met, exit status, final DEF) and exits non-zero when any level failed, missed an own item or lacks its misses in ``signoff/pending``. The README names any level that is not signed off.
     - ``scripts/level_summary.py``, seen failing on a made-up level with no report and a miss left out of the pending list, and in L1 on the level whose run was killed
     - L1
   * - 73
     - Three chains started as one-level builds would share the same four cores, rewrite ``signoff/pending`` over each other, write ``runs/signoff.csv`` at once, and build the 1.0 GHz base in two chains.
     - serious
     - Each chain has its own cores from ``nproc`` and memory, four layout threads and the sign-off command's ``-j`` to match. ``scripts/update_pending`` runs under a lock and replaces the file whole. The sign-off command locks ``runs/signoff.csv`` while it rewrites it, and after a build with ``--record`` the summary checks that each level's rows hold its run's figures. The patched copy is made before the chains, and the 1.0 GHz base by one node that the derivative's sign-off waits for.
     - the summary's checks of ``signoff/pending`` and ``runs/signoff.csv`` for every level, the latter seen failing on L1's record with one figure edited
     - L1
   * - 74
     - CI steps run side by side would race on the stamps of a shared build folder and empty each other's sign-off output folders.
     - moderate
     - Each step has its own cores and output folder, and waits for the steps that build what it reads: the patched copy, and each placed database before its checks. The stamps' new checksums go to a file of each shell's own.
     - ``.ci/run`` from four clean clones, 18 of 18 steps each time
     - CI1 to CI4
   * - 75
     - The derivative's worst ``m_axi_`` input keeps +95.4 ps at SS against +210.0 ps released, while its pin lies only 1.4 um farther from its register.
     - minor
     - None. The margin went to cell choice in repair (RVT and LVT cells, and two hold buffers of 59.3 ps), not to the pin or the floorplan (``runs/compact_port_paths.rst``).
     - ``make port-paths`` on release 2.3's layouts; sign-off ``constrained`` of the derivative
     - reading, L1
   * - 76
     - ``pix_vsync`` leaves the derivative from a register 127.9 um from its pin (``pix_hsync`` 115.7 um), against 51.3 um at most released.
     - minor
     - None. The register sits beside its fan-in because the timing generator followed the configuration copy west in placement; the pin keeps its released fraction of its edge. The path keeps +1,639.8 ps.
     - ``make port-paths`` on release 2.3's layouts
     - reading
   * - 77
     - Three sign-off runs side by side, each holding about 6 GB with up to 1.5 GB a job, ran the 47 GB machine out of memory in their mutant and fault builds, and the 1.0 GHz ECO level's run was killed before its faults check ended.
     - serious
     - ``make signoff`` runs only as many sign-off runs at a time as fit in 80% of the memory at 6 GB a run and 1.5 GB a job, one job a core: two on that machine, with the derivative's sign-off after the 1.0 GHz ECO on a chain of nine cores, and the 1.2 GHz chain on six. It checks 35 GB of available memory before it starts.
     - ``make signoff`` of every level with the fix, with the memory available every 30 s
     - L1 (the failure), L3

Release 2.4: faults against the interface
-----------------------------------------

Four faults of the RTL were shown at the ports with legal input against *ECHIZEN-PIP interface*, and a reading of the interface against the RTL found the points that a driver or bench writer had to guess. Each fault has a bench phase that fails on commit e9a149a (run B1) and passes on the mended RTL (run B2, ``runs/release_2_4.rst``). Run L3 is ``make signoff`` with ``--record`` of the three levels from one clean checkout of the mended sources; trial T1 is the three layouts and a partial sign-off of the 1.0 GHz level before it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - fix in the design
     - covered by
     - run
   * - 78
     - After a timing change whose next vsync event comes with no active line, or a change to a taller mode, every later frame showed the previous frame's pixels: a frame that issued fewer window lines than it fetched left its beats in the fetch FIFO ahead of the next frame's.
     - serious
     - At ``frame_go`` each fetch engine holds its bursts until the last frame's owed beats have landed, then marks the frame's first entry (``frame_mark``); the mark crosses on a toggle with the write pointer (``mark_ptr``), and the pixel issue starts the frame's first line at that entry. The Gray read pointer steps one entry a cycle towards the jumped pointer.
     - phase ``modechange`` of run ``decoders``: three timing changes with a new base at each event, every later frame checked pixel for pixel with its status base
     - B1, B2, L3, P1, L4
   * - 79
     - A push whose ``push_ack`` rose one or two clk_fab edges after the end of a vsync event's cycle was flushed by that event's flush and could be selected at it, since the table left out only the entries written in the two cycles before ``frame_start``.
     - moderate
     - The table keeps, from the event's own cycle, the set of entries written before it (``entry_before``); only those are flushed or due at the event.
     - phase ``pushedge`` of run ``seek``: ``push_req`` stepped by 250 ps across the event, 30 steps with a flush and 20 without
     - B1, B2, L3, P2, L4
   * - 80
     - The window unit took bit 0 of the inset's ``win_x`` and ``win_w``, which the fetch and pixel issue ignore, so an odd window put the border and corners one column off.
     - minor
     - The window unit clears bit 0 of both. No other unit reads bit 0 of a crop or window field.
     - phase ``oddwin`` of run ``chroma``: ``win_x`` 11, ``win_w`` 31 and both odd with ``crop_x`` 5, against the even values
     - B1, B2, L3, P3, L4
   * - 81
     - Settings applied during a ``rst_core_n`` reached the display only when the restart ended, since the core and pix copies shared one toggle and waited on both acknowledges, and the pix domain loaded a copy wherever its counters stood, so the restart's reload landed in an active line.
     - serious
     - One copy toggle a domain (``core_copy_toggle``, ``pix_copy_toggle``); the display loads its copy only in vertical blanking (``vblank``).
     - phase ``restartcfg`` of run ``resets``: two 10 us core resets with new ``FILL_COLOR``, ``H_TIMING`` and window, then three ``rst_fab_n`` alone in an active line, whose reset totals must begin in blanking
     - B1, B2, L3, P4, P5, L4
   * - 82
     - The mends change the RTL of every level, and a layout that is already made takes a logic fix only in metal, on its spares.
     - serious
     - Every level is laid out anew from the sources, with the discarded-packet flag folded into them; the metal ECO levels retire, and ``eco/`` stays in the tree outside the build and CI (it runs at commit e9a149a). Every level's faults file held 32 faults in run L4: the 28 of the level and the flag, and one that undoes each mend. It holds 33 from commit c64bfef (row 89).
     - ``make signoff`` of the three levels
     - L3, L4
   * - 83
     - The metal ECO's changed-points step ended undecided on this machine at commit e9a149a (no relation between the registers found), where it had listed the flag's points before, so the retired ECO flow does not build here.
     - moderate
     - None: the flow is outside the build. ``tools/README.rst`` lists the options tried.
     - ``make metal-eco-targets`` at e9a149a, twice
     - reading
   * - 84
     - A ``rst_core_n`` of 10 us, three frames of 3.3 us, skips one or two status packets, although the bench takes every packet at once; *ECHIZEN-PIP interface*, Status stream, does not allow a skip for it.
     - moderate
     - Release 2.5: ``status`` takes 0 and 0 at once for a packet whose figures are wanted while the core is in reset or up to 63 clk_fab cycles after it was last seen there, in place of waiting 4,096 cycles for figures that a core in reset never sends (commit ea8c4c0).
     - phase ``restartcfg`` in run ``resets``, which allows no skipped packet; fault ``core_wait_full``
     - M4 (fails on 0281286), M5, L5
   * - 85
     - A ``rst_core_n`` or ``rst_pix_n`` shortly after a vsync event clears that frame's status figures only at odd-numbered events counted from the end of the last ``rst_pix_n``, because the reset returns the figure toggle to 0; and a ``rst_core_n`` in a window of one clk_core cycle within the two before an even event sends the previous frame's figures.
     - moderate
     - ``status`` takes no figures while it sees the core in reset, and the core takes no vsync event or line request while it or the display side is in reset (release 2.5, commits 492a0f1 and ea8c4c0). The core's snapshot of the figures changes only at an event, keeps its value in a reset and is sent two cycles after the event (release 2.6, commit f3013de, row 93). *ECHIZEN-PIP interface*, Status stream, gives the one rule: a packet carries its own figures or 0 and 0.
     - phase ``coreedge`` in run ``coresweep``, 64-cycle resets from 3 ns before to 0.75 ns after the event at both counts of events, and the run's sweep after the event; fault ``figures_kept_in_reset``
     - M4 (fails on 0281286), M5, L5
   * - 86
     - ``LINE_LEAD`` had no lower bound, and every line underflowed with a lead below 8 pair clocks at 297 MHz with graphics on.
     - moderate
     - *ECHIZEN-PIP interface* gives the least lead from the line request's crossing and the pipeline: 8 pair clocks at 1.0 GHz and 7 in the 1.2 GHz grade.
     - a directed simulation of leads 5 to 9 at nine clk_pix phases, outside the bench; no bench run
     - reading
   * - 87
     - A rebuild from changed RTL lets the pin placer order each pin region by the new netlist. Run L3's 1.0 GHz layout moved 806 of its 834 pins against release 2.1's floorplan and changed the order in all six regions, so the grades were no longer pin-compatible with release 2.1, while the sign-off runs of both grades passed.
     - serious
     - Every level places its pins at release 2.1's places from ``flow/pin_order.tsv`` (commit 2bdbb89), as the derivative did.
     - the derivative's frozen ``pin_order`` check against the 1.0 GHz level (722 changes in L3); ``make pin-order`` from trial T2's 1.0 GHz floorplan against the committed file
     - L3 (the failure), T2, L4 (frozen ``pin_order`` passed)
   * - 88
     - Every build of the bench took about ten minutes, because the test selection called every test from one initial block and the simulator's compiler got them, with every task inlined, as one C++ function of 90,894 lines. The bench, coverage and gate-level checks and each fault's copy paid it, and CI ran over its aim.
     - moderate
     - Each run starts in an initial block of its own (commit 00b3738). The largest function is 17,500 lines, and the C++ build took 116 s against 582 s on the same loaded machine.
     - the sign-off command's bench check at both grades, and the build of each version of the bench with the command's own build line
     - B4
   * - 89
     - Two mutants of the release 2.4 logic survived the bench. With ``!core_run_sync`` stuck at 0 in ``hold_cause`` the fabric side fetches on through a ``rst_core_n`` alone until the display misses a frame-start mark. With ``mark_ptr`` loading every cycle the core could take a later entry as the frame's first.
     - moderate
     - No change to the design. The bench fails any new AR burst from the 17th clk_fab cycle of a ``rst_core_n`` to its end (commit c64bfef), and the fault ``core_reset_ignored`` plants the first mutant. The second is equivalent at the ports at the rated clocks, since the write pointer moves 7.5 ns after the frame mark and the core takes the mark's pointer at most 2.9 ns after it (*ECHIZEN-PIP verification*, Release 2.4).
     - the core-reset burst rule in every run; runs ``coresweep`` and ``minreset`` with the fault
     - B5

Release 2.5
-----------

Faults of release 2.4 shown at the ports with legal input, and a point of the decoder ports that the interface left open. Each fault has a bench phase that fails on commit 0281286 (run M4) and passes on the mended RTL (run M5), and a fault in ``signoff/echizen_pip.faults.toml`` that undoes its mend. Run L5 is ``make signoff`` with ``--record`` of the three levels from one clean checkout of the mended sources (``runs/release_2_5.rst``). Rows 84 and 85 above are mended in the same release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - fix in the design
     - covered by
     - run
   * - 90
     - The frame after a frame without active lines missed its line start at a memory latency of 80 ns and showed ``FILL_COLOR`` with its underflow flag set, and at 2 to 12 clk_fab cycles it stalled (936 active cycles for 888 pixels in a 37 x 12 frame, against 912). The read pointers moved to the frame's marks only at its first line, so the beats that the frame without lines fetched kept the fetch FIFO full through vertical blanking.
     - serious
     - The read pointers move to the marks once every plane has marked the next frame and no line is active, pending or just requested, and again at the first line (commit 492a0f1, *ECHIZEN-PIP specification*, Frame marks).
     - phase ``blankframe`` in run ``decoders``, at a first-beat latency of 64 clk_fab cycles and with the 37 x 12 frame at 2 to 12; fault ``skip_at_first_line``
     - M4 (fails on 0281286), M5, L5
   * - 91
     - *ECHIZEN-PIP interface*, Decoder ports, forbade raising ``push_req`` in the four clk_fab cycles after ``rst_fab_n`` rises, but not lowering one that was high when it rose. The port can then raise ``push_ack`` after the request has fallen (``push_req`` low 1.5 ns after ``rst_fab_n`` rose, ``push_ack`` high 1 ns later).
     - minor
     - No change to the design. The interface forbids lowering such a request in those cycles too (commit 9c2021c).
     - reading; no bench run
     - reading

Release 2.6
-----------

A target that release 2.4 met and release 2.5's mends broke, and a fault of release 2.5's crossing of the status figures. Run L6 is ``make signoff`` with ``--record`` of the three levels from one clean checkout of commit 761f0fe (``runs/release_2_6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - fix in the design
     - covered by
     - run
   * - 92
     - Release 2.5's mends left the 1.2 GHz grade's netlist and its 754 spare cells at 55.11% of the core at the start, over 54% within one point, and the README called every level signed off from sign-off runs of a later commit on copies of the layouts, while the one ``make signoff`` run of the release had failed.
     - moderate
     - The RTL change of row 93 comes out at 54.94%. The README calls a level signed off only from one ``make signoff`` run from a clean checkout.
     - own item ``check_targets/start_utilization_spares``; ``make signoff``'s summary of every level
     - U3, L6
   * - 93
     - Release 2.5's ``rst_core_n`` cleared the core's snapshot of the status figures one clk_core cycle after the core's reset flag fell, while ``status`` could be taking the snapshot on the strength of the flag as it stood 2.5 ns before. A reset that began about 2 ns after the event could change the snapshot's bits inside the capture, and a packet could carry some bits of its own figures and some of 0. The bench's zero-delay runs show only whole outcomes. Found by reading the crossing.
     - moderate
     - The snapshot changes only at an event and keeps its value in a reset, and the core sends its toggle two clk_core cycles after the snapshot, so that a reset in those cycles still clears the frame's figures as *ECHIZEN-PIP interface*, Status stream, states (commit f3013de).
     - run ``coresweep`` with fault ``figures_kept_in_reset``; scratch sweeps of ``coreedge`` for the interface's 2 ns and 6 ns
     - S1, S2, S3, N3, N4, L6

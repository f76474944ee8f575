ECHIZEN-PIP specification
=========================

ECHIZEN-PIP composites three planes into the 3840x2160 stream of the main display path, at one pixel per ``clk_core`` cycle. Three fetch engines read main video and inset video (V210, YCbCr 4:2:2 10-bit) and premultiplied ARGB8888 graphics over one 256-bit AXI4 read port, each into a separate fetch FIFO. The read side unpacks each plane to 10-bit 4:4:4 YCbCr, the window unit gives the inset its border and rounded corners, and the blender lays the inset over main and graphics over both. Pixel pairs cross to the display clock through the output FIFO. The buffer selector picks, at each vsync, the frame that each decoder's plane shows.

The block is implemented flat as one level, ``echizen_pip``, in ASAP7 at 1.0 GHz. Its ports, registers and packets are specified in *ECHIZEN-PIP interface*, and this page does not repeat them. It gives the structure behind the ports, the timing budgets inside the block and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 10 60 14

   * - unit (module)
     - domain
     - job
     - planned cells
   * - ``axi_read``
     - fab
     - Arbitrates the engines' bursts on ``m_axi_`` round robin, counts the beats still owed per ARID and steers each R beat to its plane's FIFO. RREADY stays high.
     - 2,500
   * - ``fetch_engine`` x3
     - fab
     - Walks a plane's window line by line in 32-byte-aligned bursts of up to 8 beats, each issued only when the FIFO has room for the whole burst beyond the beats owed. Marks the first beat of each frame.
     - 4,500
   * - ``fetch_fifo`` x3
     - fab, core
     - Four ``ram_2clk_128x64`` banks holding one 256-bit beat per entry, Gray pointers, bank select on the read side, and the entry of each frame's first beat passed to the read side.
     - 2,400
   * - ``unpack`` x3
     - core
     - V210 fields for video and ARGB fields for graphics, one pixel a cycle, starting at a cropped pixel inside a word.
     - 4,500
   * - ``chroma_up`` x2
     - core
     - 4:2:2 to 4:4:4 by averaging the neighbouring chroma samples.
     - 2,400
   * - ``rgb2ycc``
     - core
     - Premultiplied ARGB8888 to premultiplied YCbCr by the programmable matrix and offsets.
     - 4,000
   * - ``window``
     - core
     - Outer and inner coverage of the inset with its antialiased rounded corners, from the even ``win_x`` and ``win_w``.
     - 3,000
   * - ``blend``
     - core
     - Inset over main, then graphics over both, into the pair write register of the output FIFO.
     - 5,000
   * - ``pix_issue``
     - core
     - The read-advance loop: read pointers, synchronized write pointers, output credit, pair decision and the per-frame counters. Moves each read pointer to the next frame's first entry once every plane has marked it.
     - 600
   * - ``out_fifo``
     - core, pix
     - One ``ram_2clk_64x64`` holding one pair and its marks per entry, Gray pointers.
     - 900
   * - ``timing_gen``
     - pix
     - Display timing from the programmed totals, vsync, and line requests ``LINE_LEAD`` pair clocks ahead of each active line.
     - 1,000
   * - ``pix_out``
     - pix
     - Output registers, fill on underflow and realignment at the next line-start mark.
     - 500
   * - ``cfg_regs``
     - fab, with copies in core and pix
     - Configuration packets into the shadow set, apply at vsync, the settings copies of the other domains (one toggle each) and the frame-restart protocol.
     - 7,000
   * - ``buf_select``
     - fab
     - The frame tables of both decoders and the choice of the shown frame at each vsync.
     - 9,000
   * - ``dec_port`` x2
     - fab
     - Four-phase push and release handshakes on ``dec0_`` and ``dec1_``.
     - 600
   * - ``status``
     - fab
     - One status packet per frame on ``m_axis_stat_``.
     - 800
   * - wrappers
     - all
     - ``ram_2clk_128x64``, ``ram_2clk_64x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``.
     - 500

The planned total is about 49,000 cells before the clock tree and repair. The size parameter is ``TABLE_DEPTH``, the number of table entries per decoder in ``buf_select``. It is planned at 8 and accepted from 6 to 12, and each entry adds or removes about 560 cells. You count the cells at the first synthesis and choose the depth that comes nearest 50,000 placed cells. Throughput does not depend on it. Placement at depths 6, 7 and 8 gave 49,050, 50,640 and 50,849 standard cells without taps, so this build uses 7 (see the sizing record in ``runs/``).

Memories
~~~~~~~~

The twelve fetch-FIFO banks are the kit's ``fakeregfile_128x64`` and the output FIFO is a ``fakeregfile_64x64``. Both have a write port on ``wclk`` and a read port on ``rclk``. They are reached only through ``ram_2clk_128x64`` and ``ram_2clk_64x64``, whose simulation model is written for the project because the kit's Verilog has different ports. Writes are whole words, so ``wmask_in`` is tied high.

The kit gives the macros a typical timing view only (access 218 ps, setup and hold 50 ps on each input) and no layout. Timing through them is derated by 10% each way, and any figure that depends on them is an estimate. In DRC and LVS they are black boxes.

Pixel pipeline
--------------

A fetch-FIFO entry is one AXI beat, stored as four 64-bit bank words at one address, with bits 64k+63:64k in bank k. The read side reads one bank word per plane per cycle. Pixels issue in pairs, the even pixel in the first cycle and the odd pixel in the next, and each pair fills one output-FIFO entry.

A pair needs at most two bank words of each plane. Words are numbered from the start of the source row, and the pair index is p = s/2 for the pair's even source pixel s.

==========  ==========================  ==========================
plane       pair                        bank words read (E0, E1)
==========  ==========================  ==========================
video       p mod 3 = 0 or 1            2g, 2g+1 (g = p div 3)
video       p mod 3 = 2                 2g+1, 2g+2
graphics    any                         p
==========  ==========================  ==========================

A word that two pairs share is read again by the second pair, so ``unpack`` keeps nothing from one pair to the next. The last pair of a window line does not read past the line's last fetched beat. Its odd pixel takes the chroma of the even pixel, as *ECHIZEN-PIP interface*, Main and inset video, requires.

Windows and crops start and end on pairs. The fetch engines and ``pix_issue`` take bits 12:1 of ``crop_x``, ``win_x`` and ``win_w``, and ``window`` clears bit 0 of ``win_x`` and ``win_w`` before it forms its corner and border limits and its corner distances. The inset's border and corners therefore lie on the same columns as its pixels for any value of those fields.

The stages below are counted in ``clk_core`` edges after the pair's decision. Edge En is the edge that loads the named register.

=====  ======================================================================================
edge   register loaded
=====  ======================================================================================
E0     ``pix_issue`` read address and enable of word A of each plane, and the pair's tag
E1     read address and enable of word B, and the bank takes address A
E2     fetch-FIFO read-data register gets word A by bank select, and the bank takes address B
E3     read-data register gets word B
E4     ``unpack`` output, even pixel and tag
E5     ``unpack`` output, odd pixel and tag
E7     ``chroma_up``, ``rgb2ycc`` and ``window`` outputs of the even pixel (three stages each)
E8     the same outputs of the odd pixel
E11    ``blend`` result of the even pixel in the low half of the pair (four stages)
E12    ``blend`` pair write register (``out_wr_en``, ``out_wr_data[63:0]``), loaded by the odd pixel's last stage
E13    the output macro samples the write
=====  ======================================================================================

Read address to composited pair in the output FIFO therefore takes 13 cycles, which is the limit set in the customer's requirements, Known risks. The limit follows from the timing generator, which requests each line a fixed lead before its active video. The top carries the pair-latency assertion, which follows every ``pair_issue`` to its output-FIFO write and fails at more than 13 cycles.

Once a pair has issued, the pipeline does not stall. Each stage advances each cycle, and a pair is written at E13 because its output-FIFO entry was reserved at issue. No stall enable fans out into the pipeline.

``out_wr_data`` carries the two pixels in bits 59:0 and the marks in bits 62:60. The first pair of a line carries the line-start mark (bit 60), the first pair of line 0 also the frame-start mark (bit 61), and the last pair of a line the line-end mark (bit 62).

Arithmetic widths
~~~~~~~~~~~~~~~~~

Each product and sum of the colour converter and the blender is registered in the width of its range, and a sum rounded at bit 8 keeps only bit 8 and up. Pixel components are 0 to 255 in graphics and 0 to 1023 in video, the matrix coefficients are 12-bit and the offsets 11-bit signed, and coverage and weights run from 0 to 256.

==============================================  ========================  ==========  ==============
register                                        range                     width       bits kept
==============================================  ========================  ==========  ==============
``rgb2ycc`` coefficient times component         -522,240 to 521,985       20 signed   all
``rgb2ycc`` offset times alpha                  -261,120 to 260,865       19 signed   all
``rgb2ycc`` four products plus 128              -1,827,712 to 1,826,948   22 signed   21:8
``blend`` inset and mixed colour sums           128 to 262,016            18          17:8
``blend`` inset weight                          128 to 65,664             17          16:8
``blend`` graphics sum, luma                    128 to 523,904            19          18:8
``blend`` graphics sum, chroma                  -130,944 to 392,832       20 signed   19:8
==============================================  ========================  ==========  ==============

The luma sum clamps to 1023 when bit 18 is set. A chroma sum clamps to 0 when negative and to 1023 when bit 18 is set. The converter clamps its scaled sums to 0 to 1023 for luma and -512 to 511 for chroma.

Read-advance loop
~~~~~~~~~~~~~~~~~

``pix_issue`` decides each cycle whether a pair starts, at most once in two cycles. A pair starts when both of these hold:

- each plane that covers either pixel has the beats of both bank words that the pair needs in its fetch FIFO, counted from the synchronized write pointer, and
- the output FIFO has an entry free beyond those reserved by pairs in flight. The credit is 64 less the pairs issued and not yet read by the pix side.

The decision updates the read pointers and the credit in the same cycle. The read pointers, the synchronized write pointers and the credit count all sit in ``pix_issue``, and only the registered read address and enable travel to the bank groups. This loop (three planes' occupancy, output credit, read-pointer update) must close in one cycle to keep one pixel a cycle. Each of its registers feeds itself through the decision, so a skew offset cannot help it, and it is budgeted at zero skew, 970 ps less OCV.

Frame marks
~~~~~~~~~~~

Each frame's reads start at that frame's first beat in each fetch FIFO, so a frame never shows beats fetched for an earlier one. A frame can issue fewer window lines than it fetched, for example the frame of a timing change whose next vsync event comes before any active line, or the frame of a change to a taller mode.

1. At ``frame_go`` each fetch engine sets ``mark_wait`` and holds its bursts until ``owed`` is 0. A beat leaves ``owed`` two edges after its FIFO write, so by then every beat of the frame before has been written. In the first cycle after ``frame_go`` with ``owed`` at 0 the engine raises ``frame_mark`` for one cycle, and its bursts start in the next. Every beat written after the mark belongs to the new frame. An engine that owes nothing marks in the cycle after ``frame_go``, whether or not its plane is fetched.
2. At ``frame_mark`` the fetch FIFO flips ``mark_toggle`` and holds its write pointer in ``mark_ptr`` until the next mark. When the synchronized toggle changes in ``clk_core`` (``frame_seen``), ``frame_ptr`` takes ``mark_ptr``.
3. ``pix_issue`` notes a new mark of each plane (``mark_fresh``). Once all three planes have a new mark, none arrives in that cycle, and no line is active, pending or just requested, each read pointer moves to its ``frame_ptr`` (``skip_early``). That skips the beats that earlier frames fetched and never issued, so the fabric side sees their entries freed and fetches the new frame ahead during vertical blanking, also after a frame that issued none of its beats. The first line of a frame is set up only once all three planes have a new mark, the pointers move to the marks again at that setup, and the marks are cleared. A mark that lies behind the read pointer, which shows as a distance from it greater than the FIFO's occupancy, is not taken, so the pointer never moves back.
4. Because the read pointer can move by many entries in one cycle, the read side keeps ``rd_sent``, which steps one entry a cycle toward the read pointer, and sends its Gray code to ``clk_fab``. Only one bit of the crossing pointer changes per cycle, and the fabric side sees the skipped entries freed one a cycle.

A frame restart clears the noted marks with the read pointers, and the first frame after it is marked like any other.

Throughput
~~~~~~~~~~

A 3840x2160 frame is 8,294,400 pixels. The status packet counts active cycles, which are the ``clk_core`` cycles in which a line has been requested and not fully issued and issue is not blocked by output credit. The goal is at most 8,300,000 active cycles per frame. That leaves 5,600 cycles, or 2.6 cycles a line, for starting each line, so the first pair of a line must issue within two cycles of the line request reaching ``pix_issue``. The fetch engines run ahead of the display so that the first words of a line are already in the FIFOs when it is requested.

The workload run of the testbench prints the figure as ``FIGURE frame_cycles N``, projected from its full-width lines to 2160 lines. The whole-frame check (``make whole-frame``) reads it from the status packet of one whole simulated 3840x2160 frame of the same scene. The fast-display run measures it at the ports with ``clk_pix`` above 500 MHz and checks that the status figure agrees.

Clocks
------

=============  =========  ================================  ===============================================================
clock          period     entry                             contents
=============  =========  ================================  ===============================================================
``clk_core``   1.000 ns   southwest corner                  fetch-FIFO read sides, pixel pipeline, output-FIFO write side
``clk_fab``    1.250 ns   north edge, beside ``m_axi_``     AXI read, fetch engines, fetch-FIFO write sides, configuration, buffer selector, decoder ports, status
``clk_pix``    3.367 ns   east edge, beside ``pix_``        timing generator, output-FIFO read side, pixel output
``scan_clk``   10.0 ns    all three clock ports             shift mode only
=============  =========  ================================  ===============================================================

The three functional clocks are asynchronous to each other. Setup uncertainty is 3% of each period (30, 37.5 and 101.1 ps, and 300 ps for ``scan_clk``), and hold uncertainty is 8 ps. Timing is closed with 5% OCV at SS (0.63 V, 100 C) for setup and at SS and FF for hold, in both modes.

The block is built in two speed grades from the same RTL and outline. The 1.0 GHz grade (level
``echizen_pip``) was released first. The 1.2 GHz grade (level ``echizen_pip_1200``) runs ``clk_core`` at
833.3 ps with 25 ps of setup uncertainty and 8 ps of hold uncertainty, and keeps the other clocks, the
port budgets and every other target. Each bound that derives from the ``clk_core`` period moves with it:
the crossings bounded to the shorter period, the test pins and ``rst_core_n``'s half period (416.7 ps).
``GRADE=1200`` on the make command line selects the grade, its constraints, flow settings, skew schedule
and build folder.

There are two modes. In ``func`` the three clocks run. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and the tester drives ``scan_clk`` on all three clock ports.

Clock gates are instances of ``clock_gate`` only, and the test enable of each one is ``scan_en``. Where a gated register has a synchronous reset or a reset value, the enable includes its domain's synchronized reset, so that the register still sees clock edges while the domain is in reset. The register files hold no reset state, so their gates have no reset term. Clock gating and power gives every gate.

Crossings
~~~~~~~~~

Every crossing is a ``sync_2ff`` (a level, a toggle or a Gray-coded pointer), or a bundle that is held stable and read only after a synchronized toggle has changed. A toggle flips once per event, and the receiver compares it with the value it saw last.

======================================================  =============  ===========  ==================
signal                                                  from           to           kind
======================================================  =============  ===========  ==================
fetch-FIFO write pointers                               fab            core         Gray, 8 bits
fetch-FIFO read pointers                                core           fab          Gray, 8 bits
``mark_toggle`` with ``mark_ptr`` of each fetch FIFO    fab            core         toggle and bundle
output-FIFO write pointer                               core           pix          Gray, 7 bits
output-FIFO read pointer                                pix            core         Gray, 7 bits
core and pix reset flags                                core, pix      fab          level
``hold`` (as ``core_hold``, ``pix_hold``)               fab            core, pix    level
``core_held``, ``pix_held``, ``pix_restart_req``        core, pix      fab          level
``vsync_toggle`` with ``pix_frame_underflow``           pix            fab, core    toggle and bundle
``line_req_toggle`` with ``line_req_first``             pix            core         toggle and bundle
``core_copy_toggle`` with ``core_bundle``               fab            core         toggle and bundle
``pix_copy_toggle`` with ``pix_bundle``                 fab            pix          toggle and bundle
``core_loaded``, ``pix_loaded``                         core, pix      fab          toggle
``core_stat_toggle`` with the frame counters            core           fab          toggle and bundle
pix reset flag (``pix_run_sync`` in ``pix_issue``)      pix            core         level
``dec*_push_req``, ``dec*_rel_ack`` with the bundles    decoder        fab          level and bundle
======================================================  =============  ===========  ==================

The clocks are not declared as clock groups, because a group would also remove the bound that these paths need. Each path between two of the clocks is bounded to the shorter of the two periods with ``set_max_delay -ignore_clock_latency``, so that the bits of a Gray pointer arrive within one receiving cycle of each other, and hold is not checked across them. The ``dec*_`` inputs and outputs are bounded to one ``clk_fab`` period less its uncertainty (1,212 ps). Port budgets are in *ECHIZEN-PIP integration*, Interface timing.

Settings copies
~~~~~~~~~~~~~~~

``cfg_regs`` holds the active set in ``clk_fab`` and copies the fields that the pixel pipeline and the display side read into ``core_cfg`` and ``pix_cfg``. Each of the two domains has its own copy toggle, bundle, pending flag and reload request, and answers with its own acknowledge (``core_loaded``, ``pix_loaded``), so neither copy waits on the other domain. A copy is built from the active set at ``select_done`` of every vsync event and for the reload of a frame restart. It is sent once its domain has acknowledged the one before, and a copy wanted while one is in flight is sent when the acknowledge returns.

The core loads its copy as soon as its synchronized toggle changes. The copy lands while the pipeline is idle after the event or held by a restart, so it needs no other condition. The display side loads its copy only while ``vblank`` from ``timing_gen`` is high, that is while the line counter stands at or above ``v_active``. A copy that arrives during active lines, as a restart's reload can, waits for the vertical blanking of that frame, so the lines of one frame always have one timing. In reset each domain loads the reset values.

Resets
------

Each domain has an active-low reset (``rst_core_n``, ``rst_fab_n``, ``rst_pix_n``), synchronized by ``reset_sync`` in that domain. Control registers reset synchronously from the synchronized reset, because the ASAP7 scan flops have no asynchronous reset. Data registers, handshake bundles among them, have no reset. Both synchronizer flops are scan flops, so the tester sets each synchronized reset through the scan chains and the reset pins need no bypass. The ``test_mode`` pin is reserved for the tester and drives no logic. A bypass from the pin would give the raw reset an asynchronous path into every reset cone in functional mode.

A reset of any one domain restarts the frame in all three. The table gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - in its domain
     - in the other domains
   * - ``rst_core_n``
     - Issue stops, the pipeline drains, and the fetch-FIFO read pointers and the output-FIFO write pointer return to 0. The settings copy returns to its reset values until ``cfg_regs`` loads it again.
     - fab sets ``hold``. The engines stop, the owed beats are dropped, and the fetch FIFOs are cleared once none is owed. pix keeps running and shows ``FILL_COLOR`` on active pixels.
   * - ``rst_fab_n``
     - ``hold`` is set. The owed-beat counts, the frame tables and the shadow and active sets return to their reset values, and the fetch-FIFO write pointers to 0. The decoder ports finish any handshake that the reset cut, as *ECHIZEN-PIP interface*, Decoder ports, describes. The fabric is reset with this reset, so no AXI transfer is outstanding afterwards.
     - core stops issue, drains and clears its pointers. pix shows ``FILL_COLOR`` on active pixels.
   * - ``rst_pix_n``
     - The timing counters restart at the first blanking line and the output-FIFO read pointer returns to 0. The outputs are low during the reset.
     - fab sets ``hold`` and stops fetching. core stops issue, drains and clears its pointers.

Frame restart
~~~~~~~~~~~~~

The fab domain owns the restart, in ``cfg_regs``. The register ``hold`` resets to 1 and is set while the fab domain is in reset, while the core or pix domain is in reset (their synchronized reset flags), or when ``pix_restart_req`` is seen. A restart then runs in these steps:

1. While ``hold`` is 1 the fetch engines issue nothing, ``axi_read`` drops the beats that return but keeps counting those still owed, and once it reports ``owed_zero`` the fab side of every fetch FIFO is cleared.
2. ``core_hold`` reaches ``pix_issue``, which stops issue, waits 16 cycles for the pairs in flight, clears the fetch-FIFO read pointers and the output-FIFO write pointer, and raises ``core_held``.
3. ``pix_hold`` reaches the pix domain. ``timing_gen`` keeps running but sends no line requests, ``pix_out`` shows ``FILL_COLOR`` on active pixels, the output-FIFO read pointer is cleared, and ``pix_out`` raises ``pix_held``.
4. When ``core_held`` and ``pix_held`` are both seen high in fab, neither other domain is in reset and no beat is owed, ``cfg_regs`` sends both settings copies again from the active set, each on its own toggle. The display side loads its copy in vertical blanking. The restart is armed once both domains have acknowledged.
5. ``cfg_regs`` lowers ``hold`` at the next fab vsync event. That frame is fetched and shown normally, and its status packet carries the restart flag. ``core_held`` and ``pix_held`` fall when their domains see ``hold`` fall.

Because fab alone decides the frame on which all three resume, and it waits for both acknowledges of the reload, the domains cannot come back on different frames or with different settings.

The vsync events that the display gives during a restart apply packets and select buffers as usual, and each sends the display side a new copy, which it loads in the next vertical blanking. New totals and a new ``FILL_COLOR`` therefore show while the restart lasts, from the frame after the event at which they apply. After ``rst_fab_n`` the active set holds the reset values, so the reload gives the display the 3840x2160 reset totals.

A frame-level underflow uses the same protocol. When the line-start mark is missing at pair clock 0 of a line, ``pix_out`` shows ``FILL_COLOR`` to the end of the frame and raises ``pix_restart_req``, which it lowers when it sees ``pix_hold``. The old lines left in the output FIFO are then flushed before the next frame is fetched.

Status figures in a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``pix_issue`` takes a snapshot of each frame's pixel and active-cycle counts at the vsync event and sends it to ``status`` with ``core_stat_toggle`` two clk_core cycles later. The snapshot changes only at an event, a frame after ``status`` took the one before, so it never changes while it crosses. A ``rst_core_n`` in the two cycles keeps the toggle, so that frame's figures are not sent, which keeps the figures of a reset that begins up to 2 ns after the event's clk_pix edge cleared (*ECHIZEN-PIP interface*, Status stream). ``rst_core_n`` returns the toggle to 0, which is not new figures, and leaves the snapshot as it is. ``status`` takes no figures while the core's synchronized reset flag is low. The flag crosses through two flops like the toggle and changes a clk_core cycle ahead of it, so the change that the reset makes is never taken, and the snapshot of the frame before a reset never reaches a packet.

``rst_pix_n`` returns ``vsync_toggle`` and ``line_req_toggle`` to 0 as well. ``pix_issue`` takes no vsync event and no line request while the display side's reset flag, through a synchronizer of its own, is low, and none while the core itself is in reset. It follows the synchronized toggles meanwhile, so the resets make no event. The display side's flag changes a clk_pix cycle ahead of its toggles.

A core in reset sends no figures, and one that leaves its reset as an event reaches it sends none for that event. ``status`` therefore takes 0 and 0 at once (``core_cut``) for a packet whose figures are wanted while the core is in reset or up to 63 clk_fab cycles after it was last seen there, which covers the selection at a table depth of 12. Otherwise a packet waits up to 4,096 clk_fab cycles (``CORE_WAIT``) for its figures.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last long enough that, before it ends, its domain has been reset, ``hold`` has been set and seen in the other two domains, and the core pipeline has drained with issue stopped. The core pipeline registers hold data and have no reset, so draining them by clocking for 16 cycles with issue stopped is what empties them. The 16 cycles cover the 13 edges to the output-FIFO write and the pointer update after it.

A two-flop synchronizer takes at most three cycles of its receiving clock (two stages and up to one cycle before the first stage samples). The chain of each reset, with core C = 1.000 ns, fab F = 1.250 ns and pix P = 3.367 ns, is:

.. list-table::
   :header-rows: 1
   :widths: 16 56 14 14

   * - reset
     - longest chain
     - time
     - cycles of its clock
   * - ``rst_core_n``
     - its synchronizer 3C, then the drain 16C
     - 19.0 ns
     - 19
   * - ``rst_fab_n``
     - its synchronizer 3F (the reset sets ``hold``), ``core_hold`` 3C, drain 16C
     - 22.75 ns
     - 19
   * - ``rst_pix_n``
     - its synchronizer 3P, fab reset flag 3F, ``hold`` 1F, ``core_hold`` 3C, drain 16C
     - 34.1 ns
     - 11

The other chains are shorter. For ``rst_core_n`` the fab flag, ``hold`` and ``pix_hold`` take 3C + 3F + 1F + 3P = 18.1 ns, and for ``rst_fab_n`` ``pix_hold`` takes 3F + 3P = 13.9 ns. The decoder-port synchronizers of ``push_req`` and ``rel_ack`` and the settings acknowledges have no reset and hold valid levels after two cycles of clocking, within the three cycles of the reset synchronizer.

The minimum length is twice the chain, rounded up to a power of two:

==============  ==================  ====================
reset           minimum length      margin over chain
==============  ==================  ====================
``rst_core_n``  64 clk_core cycles  3.4 times
``rst_fab_n``   64 clk_fab cycles   3.4 times
``rst_pix_n``   32 clk_pix cycles   2.9 times
==============  ==================  ====================

These are the lengths given in *ECHIZEN-PIP interface*, Clocks and resets, where the ports' behaviour during a reset is also specified. The clock of the domain must run during the whole length. The reset does not wait for a handshake with a decoder, because the decoder ports finish a cut handshake after the reset, and the settings copies are loaded again by step 4 of the restart.

Buffer table
------------

``buf_select`` keeps ``TABLE_DEPTH`` entries for each decoder in the ``clk_fab`` domain, and a push that ``dec_port`` accepts is written into the lowest free entry. The fabric side sees a vsync event in the cycle in which ``vsync_sync`` in ``cfg_regs`` has just changed, the event's own cycle. ``vsync_event`` is high in the next cycle, ``apply`` two cycles after the event's cycle and ``frame_start`` three. The selection then scans the table and ends with ``select_done``.

The flush and the selection of an event see only the entries written before the event's own cycle, as *ECHIZEN-PIP interface*, Buffer selection, requires. While ``vsync_event`` is high, each table loads ``entry_before`` with the entries in use, less the one written in the event's own cycle (``entry_fresh``). A slot that a push writes again before ``frame_start`` leaves the set. At ``frame_start`` only these entries are marked for the flush (``flush_mark``) or taken as candidates of the selection. An entry written in the event's cycle or later therefore stays in the table, is not flushed at that event and is not due at it. The flush mark and the candidates are the only decisions taken at ``frame_start``. The step of the display time and the search for the best entry do not depend on when a push arrived.

Flushed entries and drops form one retire set, released lowest slot first. The replaced frame is written into the entry of the frame that replaced it and is offered only while no drop waits, so it follows the drops and flushed entries of its event. An entry is freed when the decoder port takes its release, a cycle before ``rel_req`` rises.

Read error counts
-----------------

The read error counts of *ECHIZEN-PIP interface*, Status stream, came into each grade in release 1.3 as an ECO on the routed layout of release 1.2 (commit ee9a173 rebuilds it). From release 2.0 on they are part of the RTL, and both grades are built with them from the sources.

The counters sit in the ``clk_fab`` domain, beside the R channel in ``axi_read`` and in ``status``, so no crossing is added. ``m_axi_rresp[1]`` reaches one register per plane through no more logic than ``m_axi_rvalid`` and ``m_axi_rid`` reach ``fifo_wr_en``. Both take the plane's accepted-beat term and one more input (``rresp[1]`` or ``drop_beats``).

================================  ========  =====  ==================================================
register                          unit      bits   next value
================================  ========  =====  ==================================================
``error_beat[p]``                 axi_read  3      beat of plane p accepted with ``rresp[1]``, 0 in reset
``error_count[p]``                status    3x8    count plus ``error_beat[p]``, held at 255, 0 in reset
``packet_errors[p]``              status    3x8    ``error_count[p]`` at the ``apply`` that starts a packet
================================  ========  =====  ==================================================

In the event's own cycle (Buffer table), a configuration packet's ``tlast`` already waits for the next event. A beat accepted in the event's cycle reaches ``error_beat`` one edge later and ``error_count`` one more edge later, so the count during ``apply`` holds exactly the beats up to the event's cycle. ``status`` takes it then, through ``frame_apply``, if the stream is idle or sends its last beat in that cycle, which are the cases in which ``frame_start`` then starts a packet. The count restarts from the beat then in ``error_beat``. When the packet is skipped it goes on counting. The new bits of ``m_axis_stat_tdata`` are 47:40 of beats 1 to 3, which were zero.

The counts take 51 flops. In release 1.3 the ECO added them with about 190 logic cells (194 at 1.0 GHz and 186 at 1.2 GHz). In release 2.0 they are stitched into the chains like every other flop. ``packet_errors`` loads through a gated clock (Clock gating and power).

Discarded-packet flag
---------------------

The flag of *ECHIZEN-PIP interface*, Status stream, section "Discarded configuration packets", came into both grades in release 2.2 as a metal-only fix on the spares of release 2.1's layout (commit e9a149a rebuilds it, Metal-only fixes). From release 2.4 on it is part of the RTL, and every level is built with it from the sources.

Both flops sit in the ``clk_fab`` domain, beside the parser in ``cfg_regs`` and the packet sender in ``status``, so no crossing is added.

=======================  ========  ====  =====================================================================
signal                   unit      bits  function
=======================  ========  ====  =====================================================================
``commit_term``          cfg_regs  1     ``beat_valid`` and ``beat_last`` on the last data beat in ``DATA``
``cfg_discard``          cfg_regs  1     ``beat_valid`` and ``beat_last``, and not ``commit_term``
``discard_pending``      status    1     ``cfg_discard`` at ``error_capture``, else itself or ``cfg_discard``,
                                         0 in reset, on the free-running ``clk_fab``
``packet_discarded``     status    1     ``discard_pending``, loaded on the gated clock of ``packet_errors``
=======================  ========  ====  =====================================================================

A tlast beat ends a packet, and it commits the packet only as the last of the header's count of data beats, which is ``commit_term``. Every other tlast beat ends a discarded packet, so ``cfg_discard`` marks exactly the beat at which a discard counts. It comes from the beat registers one edge after the beat is accepted, exactly as ``error_beat`` does for an R beat, so ``discard_pending`` follows the error counts' rule and is taken into the packet at ``error_capture`` (``apply`` with the stream idle or on its last beat) with them. A skipped packet leaves it pending. ``rst_fab_n`` clears it, and ``packet_discarded`` has no reset, like the other packet fields. Bit 34 of ``m_axis_stat_tdata`` takes ``m_axis_stat_tlast`` and ``packet_discarded`` through an OR behind the beat select, so that the select's logic stays the base's and ``tlast`` marks beat 6.

Both flops are stitched into the scan chains like every other flop, and ``packet_discarded`` loads on the gated clock of ``packet_errors``.

Floorplan
---------

The outline is 2:1, wide east to west, at a starting utilization of 54%, and it is frozen at RTL freeze. Utilization counts the standard-cell area and the macro area against the core area. You size the core from the first synthesis:

::

   A_core = (A_cells + A_macros) / 0.54
   W      = sqrt(2 * A_core), rounded up to the 0.054 um site
   H      = W / 2, rounded up to the 0.27 um row
   die    = core plus a 2.16 um margin on each side

The macro area is fixed by the kit: twelve banks of 8.36 x 33.6 um (3,370.8 um2) and one output macro of 8.36 x 28.0 um (234.1 um2), 3,604.8 um2 in all. The plan's estimate of 11,000 um2 for cells and macros together gave the first outline. The synthesis of the frozen RTL (commit cb4987c, table depth 7) replaced it, and the build at commit c059510 fixed the outline below. The floorplan settings give it as 3,607 sites by 361 rows, and the floorplan stage prints the starting utilization that each netlist gives in it. The placement check fails when that is more than 1% off 54%.

===========================  ======================  ========================
quantity                     plan's estimate         frozen outline
===========================  ======================  ========================
cells and macros             11,000 um2              10,250.7 um2 (c059510)
standard cells               7,395 um2               6,645.8 um2 (c059510)
core area                    20,370 um2              18,985.0 um2
core width x height          201.85 x 100.98 um      194.778 x 97.470 um
die                          206.17 x 105.30 um      199.098 x 101.790 um
die area                     21,710 um2              20,266.2 um2
===========================  ======================  ========================

Macro placement
~~~~~~~~~~~~~~~

The placement follows the data flow. Beats arrive at the north edge and the pipeline leaves at the east, so the fetch FIFOs sit under the ``m_axi_`` pins and the pipeline runs below them from west to east into the output macro.

The twelve banks form three groups of four (main, inset and graphics, west to east) in one row under a band 18.9 um deep that holds the write-side logic next to the north edge. All signal pins of a bank lie on one long edge, on M4, and the banks block M1 to M4. A bank is placed in R0 or MY only, so that its pins stay on a vertical edge where M4 can reach them.

The banks stand as six back-to-back pairs, an R0 bank beside an MY bank, so that each pair's pin edges face outward. Each channel between two pairs therefore holds the pin edges of two banks, which face each other across the channel and never abut. The channels are 5.31 um wide, above the 5.0 um minimum of the floorplan settings. The row ends 4 um inside the east edge of the core and starts at x 65.9 um, within the placement check's 2 um of a third of the core width.

Each bank pin is a 0.024 um square, and the bank's M4 supply rails start 0.048 um from its edge. The router reaches a pin through a V4 via on an M5 track, whose M4 enclosure is wider than the pin, so a track that lies inside the pin edge brings the via within the spacing of the rails. The pairs are therefore stepped by 22.032 um, a whole number of both the 0.054 um site and the 0.048 um M5 track pitch, and the row is started where the nearest M5 track lies 0.018 um outside each R0 pin edge and 0.014 um outside each MY pin edge. The routing record in ``runs/`` gives the counts before and after (1,350 router violations to none).

The output macro is placed at the east edge beside the ``pix_`` pins, in R0 so that its pins face west toward the pipeline. ``cfg_regs``, ``buf_select``, the decoder ports and ``status`` fill the west third, below the stream pins and beside the ``dec*_`` pins.

Pins
~~~~

=======  ====================================================================  =====
edge     ports                                                                 pins
=======  ====================================================================  =====
north    ``m_axi_`` (320) above the fetch FIFOs, ``s_axis_cfg_`` (67) and      455
         ``m_axis_stat_`` (67) in the west third, ``clk_fab`` beside
         ``m_axi_``
east     ``pix_`` (63), ``clk_pix`` beside them                                64
west     ``dec0_``, ``dec1_`` (148 each)                                       296
south    ``clk_core`` at the west end, resets (3), ``scan_en``,                22
         ``test_mode``, ``scan_in``, ``scan_out`` (16)
=======  ====================================================================  =====

Pins on the north and south edges are on M5, and those on the east and west edges on M4. The busiest edge, north, uses about one track in nine.

Power grid
----------

Signals are routed on M1 to M7. M8 and M9 carry only power.

======  ==========================================  ==============
layer   use                                         direction
======  ==========================================  ==============
M1, M2  rails along the cell rows                   horizontal
M5      straps                                      vertical
M6      straps                                      horizontal
M7      straps                                      vertical
M8      straps, supply pins of the block            horizontal
M9      straps, supply pins of the block            vertical
======  ==========================================  ==============

The macros connect to the grid through their M4 supply pins. The chip grid meets the M8 and M9 straps at the die edge, so the IR analysis feeds each rail only at the ends of its top straps. It counts 2.0 mW for each fetch-FIFO macro and 1.0 mW for the output macro (25 mW for the 13 macros), and the standard cells at the activity of the workload run. Static drop must stay within 3% of the supply on each rail. That 3% is the block's share alone, and the drop of the chip grid up to the strap ends adds to it.

Clock trees
-----------

Each clock has a separate tree, built from its entry point. Insertion delay must stay within 350 ps at the latest sink, and skew within 80 ps outside scheduled groups. ``clk_core`` enters at the southwest corner, far from most of its sinks, which the banks and the output path pull north and east. Its trunk runs on M6 and M7 to the centroid of the core sinks, and the macros' ``rclk`` and ``wclk`` pins, each behind its own clock gate, are sinks of the register trees.

Skew schedule
~~~~~~~~~~~~~

``clk_core`` offsets are scheduled only where the routed timing shows a need. Each group is listed in ``constraints/clk_core_skew.tcl`` with its members, its offset and its reason. An offset is defined against the mean ``clk_core`` sink arrival at SS, is at most 150 ps, and must be met within 20 ps after routing. At FF it is held to the SS target scaled by the ratio of the mean insertion delays, also within 20 ps.

Insertion is budgeted at the latest sink, scheduled groups included. Both of these must hold:

::

   mean + 40 ps            <= 350 ps
   mean + late offset + 20 ps <= 350 ps

A trial tree after the first placement gives the mean, and the offsets are budgeted from what it leaves. A mean of 300 ps, which a corner entry can reach, leaves 30 ps for a late offset. An early offset is only possible on a branch shorter than the mean.

The first candidate is a late ``rclk`` on the fetch-FIFO banks. It gives the read-address and read-enable paths from ``pix_issue`` to the distant bank groups more time, and it is paid for by the read-data path, which has about 550 ps spare at SS (240 ps of derated access and about 100 ps of bank select, setup and wire). The read-advance loop cannot take an offset. Skew borrowed this way moves hold onto the short paths beside it, so the hold on ``raddr`` and ``ren`` at the banks is repaired at FF, and the scan chains keep the registers of a group together. ``clk_core`` has no port registers, so no group touches a port budget.

No group is scheduled, because no path class beside the banks limits the period on the routed layout. ``make path-classes`` measures the classes. It times each corner in a layout session of its own with that corner's parasitics and writes ``path_classes.rows`` into the build's ``own`` folder. The table gives the worst slack of each class, in ps, in the whole run of ``make signoff`` at commit 37e1bc4.

============================================================  ==========  =======  ==========  =======
path class                                                    func        func     shift       shift
                                                              setup SS    hold FF  setup SS    hold FF
============================================================  ==========  =======  ==========  =======
read address and enable into the banks (``raddr``, ``ren``)   +617.9      +19.9    +9,347.9    +19.9
bank read data into the read-data register                    +428.2      +188.2   +9,158.2    +188.2
read-advance loop in ``pix_issue`` (33 registers)             +184.3      +37.7    +8,914.3    +37.7
output-FIFO write                                             +659.7      +19.8    +9,389.7    +19.8
``clk_fab`` write into the banks                              +795.7      +19.0    +9,283.2    +19.0
scan shift into the SI pins                                   +600.9      +15.8    +6,495.0    +15.8
every path of ``clk_core`` (``scan_clk`` in shift)            +37.4       +16.1    +6,062.8    +15.8
============================================================  ==========  =======  ==========  =======

The read address and enable, which a late ``rclk`` was to help, have 618 ps of setup slack, so an offset would buy nothing there, and it would spend their 19.9 ps of hold at FF. The read data has 428 ps, a little less than the 550 ps planned above. The read-advance loop is the nearest class beside the banks at +184.3 ps, and it cannot take an offset. The worst ``clk_core`` path runs from the inset settings into the window's outer coverage (``u_window.co``), between pipeline stages of one unit. The layout tool's timing reads it at +37.4 ps, and the sign-off timing of the same run at +43.6 ps. In release 1.1 (commit 9624f9d) it ran from the window's coverage into the blender's inset colour, at +33.2 ps.

Against the mean ``clk_core`` register arrival of 171.7 ps at SS, the bank ``rclk`` pins arrive between -8.9 and +0.7 ps, and the output FIFO's ``wclk`` at -14.1 ps. At FF the mean is 114.2 ps, the bank ``rclk`` pins lie between -13.9 and +0.1 ps, and ``wclk`` at -14.1 ps. The offset check of the clock report has been seen to fail on a planted group (``runs/offset_check_fault.rst``).

The 1.2 GHz grade has its own schedule file, ``constraints/clk_core_skew_1200.tcl``, and it schedules no group either. Its path classes add the three pixel units that limit the period, the blender, the window and the colour converter, each by the registers that its paths end in. The table gives the worst slack of each class in the functional mode for both grades, in ps, from the path-class step of the whole runs of ``make signoff`` and ``make signoff GRADE=1200`` at commit 37e1bc4 (``scripts/path_class_table.py``):

===========================================================  ================  ===============  ================  ===============
path class                                                   1.0 GHz setup SS  1.0 GHz hold FF  1.2 GHz setup SS  1.2 GHz hold FF
===========================================================  ================  ===============  ================  ===============
read address and enable into the banks (``raddr``, ``ren``)  +617.9            +19.9            +397.6            +19.2
bank read data into the read-data register                   +428.2            +188.2           +316.4            +194.6
read-advance loop in ``pix_issue`` (33 registers)            +184.3            +37.7            +115.9            +32.5
output-FIFO write                                            +659.7            +19.8            +494.8            +19.2
``clk_fab`` write into the banks                             +795.7            +19.0            +781.7            +18.0
scan shift into the SI pins                                  +600.9            +15.8            +383.5            +16.1
blender                                                      +40.5             +22.0            +23.7             +21.9
window                                                       +37.4             +22.7            +22.7             +21.8
colour converter                                             +50.8             +22.8            +22.4             +19.8
every path of ``clk_core``                                   +37.4             +16.1            +22.4             +16.1
===========================================================  ================  ===============  ================  ===============

In the 1.2 GHz grade the three pixel units are the nearest classes. On the netlist of release 1.0 they missed 833.3 ps by up to 128.5 ps, and synthesis at 833.3 ps closed them without an offset (``runs/grade_1200_start.rst``). No offset was tried for them. Their paths run between pipeline registers of the same units, so an offset on one stage would be paid for by the next, whose slack the table does not give apart. The classes beside the banks keep hundreds of ps, so no offset is needed there, and the read-advance loop still cannot take one. The layout tool's timing reads the worst ``clk_core`` path of the 1.2 GHz grade, from the conversion settings into the colour converter, at +22.4 ps, and the sign-off timing of the same run at +28.0 ps. In release 1.1 it lay in the window, at +18.4 ps.

Clock gating and power
----------------------

Release 1.3 spent 107.1 mW at the workload in the 1.0 GHz grade, and 63.3 mW of it in the thirteen register files, because their views charge 1.345 pJ at every edge of ``rclk`` and ``wclk`` whatever ``ren`` and ``wen`` say. Release 2.0 gates each register-file port by its own enable and the clocks of the registers that load only a few times a frame. Every gate is an instance of ``clock_gate``, an ASAP7 integrated clock gate, which latches its enable while the clock is low. The enable must therefore settle before the clock's rising edge at the gate and hold after it. In shift mode ``scan_en`` opens every gate through its test enable, so that the shift clock reaches every flop, and every gated flop stays on its chain.

Gates
~~~~~

====================================================  =============  ==================================================  ===============================================
gate                                                  clock          enable and the registers it comes from              clocks
====================================================  =============  ==================================================  ===============================================
``u_fifo_*.g_bank[k].u_ram.u_read_gate`` (12)         ``clk_core``   ``ren``, the register ``u_issue.fifo_rd_en``        the bank's ``rclk``
``u_fifo_*.g_bank[k].u_ram.u_write_gate`` (12)        ``clk_fab``    ``wen``, the register ``u_axi.fifo_wr_en``          the bank's ``wclk``
``u_out_fifo.u_ram.u_write_gate``                     ``clk_core``   ``out_wr_en``, a register of ``u_blend``            the output macro's ``wclk``
``u_out_fifo.u_ram.u_read_gate``                      ``clk_pix``    ``load``, from the output FIFO's pointers and       the output macro's ``rclk``
                                                                     head flag and the pixel output's pop
``g_engine[e].u_engine.u_geometry_gate`` (3)          ``clk_fab``    ``frame_go``, from ``select_done`` and ``hold``     ``frame_base``, ``stride``, ``first_pixel``,
                                                                                                                         ``last_pixel`` (84 flops an engine)
``g_engine[e].u_engine.u_row_gate`` (3)               ``clk_fab``    ``frame_go`` or the engine's state MULTIPLY         ``row_bits``, ``row_offset`` (42)
``g_engine[e].u_engine.u_beat_gate`` (3)              ``clk_fab``    state MULTIPLY                                      ``first_beat``, ``last_beat`` (22)
``g_engine[e].u_engine.u_line_gate`` (3)              ``clk_fab``    state ADDRESS                                       ``beats_per_line``, ``line_addr`` (51)
``u_status.u_gfx_base_gate``                          ``clk_fab``    ``frame_start``, or the domain in reset             ``current_gfx_base`` (40)
``u_status.u_packet_gate``                            ``clk_fab``    ``frame_start`` with the stream idle                the packet's frame, skip, base, repeat, drop and
                                                                                                                         restart fields (233)
``u_status.u_figures_gate``                           ``clk_fab``    ``core_taken``, from the status state,              ``packet_pixels``, ``packet_active`` (64)
                                                                     ``core_fresh`` and ``core_cut``
``u_status.u_errors_gate``                            ``clk_fab``    ``error_capture``, from ``frame_apply``, the         ``packet_errors`` (24)
                                                                     status state and ``m_axis_stat_tready``
``u_cfg.u_core_copy_gate``                            ``clk_core``   the synchronized core copy toggle, or reset         ``core_cfg`` (538)
``u_cfg.u_pix_copy_gate``                             ``clk_pix``    the synchronized pix copy toggle in vertical        ``pix_cfg`` (138)
                                                                     blanking, or reset
====================================================  =============  ==================================================  ===============================================

Each bank of a plane has its own write gate, although the four banks of a plane are always written together by the same ``wen``. A gate sits beside its bank's clock pin, so each gate drives one 25 fF pin over a short wire, and no gated clock runs between the banks. The register files hold no reset state, so their gates need no reset term. The gated registers of the fetch engines and the status unit have no reset, except ``current_gfx_base``, which loads ``gfx_base`` in reset, so its enable holds the domain's reset.

A register-file gate is ICGx4, because one clock pin loads about 25 fF and the gate's wire adds to it, close to the 46.08 fF that the Liberty allows ICGx1 at SS (92.16 fF for ICGx4). A weaker gate would land the pin late against the skew and insertion limits and against the hold of the macro inputs. The RTL instantiates the RVT cell, which the kit's cell models cover, and the clock-tree stage swaps it for the SLVT flavour of the tree's buffers. The register gates are ICGx1 in the RTL, and the repair stage after the tree sizes them for the subtree that the tree builder puts below them (ICGx2 to ICGx8DC in release 2.0).

Where the gates sit
~~~~~~~~~~~~~~~~~~~

The tree builder would give the register files a tree of their own, clocked well before the flops. The clock-tree stage therefore takes each register-file gate, found as the driver of a macro clock pin, off its clock before the trees are built, and afterwards moves it beside its macro clock pin. The gate and its pin are then a sink of the register tree at the mean arrival of its clock's registers, as the bank's buffer was in release 1.3.

A gate is not hung on a tree net directly. Its wire to the macro row runs up to 110 um, and the ASAP7 wires are resistive, so each gate on a shared net delays every other sink of that net. In release 2.0, which fed the gates from the tree nets, seven gates on one 1.2 GHz net put the ``clk_core`` registers below it 36.6 ps late, and no larger driver could cure that. The stage now feeds the gates from buffers of their own:

1. It notes the arrival at the loads of every tree net that may feed a gate, before any gate joins.
2. Each gate gets a feed buffer beside the driver of the net above the leaf nearest to its pin. Where the pin then lands more than 10 ps late behind the fastest feed buffer (BUFx16f), the buffer takes its input from up to three nets higher.
3. The gates that end on one net and lie within 50 um share one feed buffer, so the net sees one input pin. It takes the smallest of BUFx8, BUFx4f, BUFx6f, BUFx12f and BUFx16f that lands none of its gates more than 5 ps late, and climbs one net higher if even the largest cannot.
4. A gate that lands more than 8 ps early gets a short chain of buffers in front of it, on the feed buffer's own net, which brings its pin back to the register mean.

The stage prints each feed net's load arrival before and after the gates joined, and each macro pin's offset from its clock's register mean, into ``reports/feed_nets.txt``. The own check ``feed_nets`` holds every feed net's other loads within 5 ps of their arrival before the gates.

The register gates are placed among their loads by the placer, and the tree builder builds a subtree below each gate and balances it against the free branches of the same clock. The status packet's registers drive ``m_axis_stat_tdata``, so they must lie within the sign-off bound for port registers of ``clk_fab``, which the clock check of every sign-off run measures.

Enable timing
~~~~~~~~~~~~~

The gate's clock pin comes earlier than the macro's clock pin by the gate's delay, so the enable has less setup time at the gate than at the macro. The path-class step (``make path-classes``) times the enables of the register-file gates and of the register gates as two classes of their own, at SS and at FF, in both modes. All their enables are registers or short decodes of registers, except the errors gate's, which takes ``m_axis_stat_tready``. The table gives the worst slack, in ps, from the path-class step of the whole ``make signoff`` runs of release 2.0 (runs O and Q).

======================================  =========  =======  =========  =======  =========  =======  =========  =======
class                                   1.0 GHz    1.0 GHz  1.0 GHz    1.0 GHz  1.2 GHz    1.2 GHz  1.2 GHz    1.2 GHz
                                        func       func     shift      shift    func       func     shift      shift
                                        setup SS   hold FF  setup SS   hold FF  setup SS   hold FF  setup SS   hold FF
======================================  =========  =======  =========  =======  =========  =======  =========  =======
register-file gate enables (26)         +590.5     +92.9    +8,967.6   +92.9    +383.0     +75.8    +8,951.2   +75.8
register gate enables (18)              +310.2     +80.5    +6,417.8   +87.3    +252.4     +86.4    +6,373.9   +81.3
======================================  =========  =======  =========  =======  =========  =======  =========  =======

The hold of ``raddr``, ``ren``, ``waddr``, ``wdata`` and ``wen`` at a bank follows the bank's clock pin. Its cause is where the pin lands against the registers that launch them, and the clock-tree stage lands it at their mean, as the bank's buffer was in release 1.3. The hold buffers take 3.27% of the standard-cell area at 1.0 GHz and 3.57% at 1.2 GHz, against 3.12% and 3.36% in release 1.3, within the 10% limit.

Gated registers
~~~~~~~~~~~~~~~

A gated group frees the multiplexers that held its flops, and the frozen outline then holds less area. The placement check requires a starting utilization of at least 53%, and the 1.0 GHz grade started at 53.96% in release 1.3, which leaves about 180 um2. The groups are chosen by the power that each saves for the area that it frees, from the load-enable rates of the workload run (``make gate-rates``, ``runs/gate_rates.rst``).

The area freed is measured as the difference of the unit's synthesized area with and without its gates, in one synthesis of each of the RTL of commit e2c72a2, with and without the gates of the fetch engines and the status unit. The power saved is the difference of the group's flop and gate power between release 1.3 and release 2.0 in the sign-off power reports of the 1.0 GHz grade (runs G and N). It leaves out the clock buffers below each gate and the removed multiplexers, which the report does not name by group.

==================================  =====  ======================  ===========
group                               flops  enable rate (workload)  power saved
==================================  =====  ======================  ===========
fetch engines' geometry (3 gates)   238    0.00097%                0.230 mW
fetch engines' row (3 gates)        126    0.0073% to 0.0136%      0.120 mW
fetch engines' first and last beat  66     0.0063% to 0.0127%      0.061 mW
fetch engines' line (3 gates)       153    0.00049% to 0.00097%    0.144 mW
status graphics base                40     0.00097%                0.038 mW
status packet fields                233    0.00097%                0.223 mW
status pixel and active figures     64     0.00097%                0.061 mW
status error counts                 24     0.00097%                0.023 mW
==================================  =====  ======================  ===========

The flops are those of the netlist, which drops the constant bits of the RTL's widths. The rates are those of ``clk_fab`` at both grades. By unit, at 1.0 GHz:

=====================  =====  ===========  ===========  ==========================  ==============
unit                   gates  flops gated  power saved  area freed, 1.0 / 1.2 GHz   saved for area
=====================  =====  ===========  ===========  ==========================  ==============
``fetch_engine`` (3)   12     583          0.555 mW     58.8 / 73.3 um2             9.4 uW/um2
``status``             4      361          0.345 mW     37.2 / 37.3 um2             9.3 uW/um2
=====================  =====  ===========  ===========  ==========================  ==============

The areas freed are those of the units alone. The gates add 0.26 um2 each, 3.1 um2 for the engines and 1.0 um2 for the status unit. The 1.0 GHz grade starts at 54.01% and the 1.2 GHz grade at 54.11% on the frozen outline (own check ``check_targets/start_utilization``, runs O and Q).

These candidates were left ungated:

- the buffer tables' entries (1,456 flops, enable rates near 0.0002%), whose multiplexers free about 200 um2 in synthesis. With the groups above that would take the 1.0 GHz grade's start below 53%. They would save about 1.4 mW, about 7 uW for each um2 freed, against about 9 uW for the groups above.
- the configuration registers (staging, shadow and active, 2,694 flops, rates below 0.005%). At the buffer tables' 0.14 um2 a flop, an estimate that no synthesis measured, their multiplexers would free about 380 um2.
- ``core_pixels``, ``core_active`` and ``packet_underflow`` in the status unit, which take data from another clock domain. Their load enable is the crossing's qualifier, so those flops keep a free clock and their multiplexer.

Power
~~~~~

The estimate from the enable rates multiplies each port's 2.69 pJ a clock cycle by its clock rate and its enable rate, and keeps each macro's leakage. At 1.0 GHz it gives about 1.8 mW for the banks' ports and 1.0 mW for the output macro, against 58.1 mW and 3.5 mW ungated, so the register files save about 59 mW, and the block comes to about 48 mW with the 25 mW allocation. The output macro's read gate saves about 0.3 mW (its ``rclk`` runs at 297 MHz and is enabled in 60% of the cycles), and its write gate about 2.2 mW. Each saves far more than its gate spends (a few uW).

The sign-off power at the workload, at TT, by part, in mW:

======================================  ====================  ====================  ====================  ====================
part                                    1.0 GHz, release 1.3  1.0 GHz, release 2.0  1.2 GHz, release 1.3  1.2 GHz, release 2.0
======================================  ====================  ====================  ====================  ====================
standard cells, clock gates included    18.8                  17.2                  19.8                  18.6
twelve fetch-FIFO banks                 59.7                  3.3                   66.1                  3.3
output macro                            3.6                   1.1                   4.2                   1.1
allocation of the 13 macros             25.0                  25.0                  25.0                  25.0
total (``power_mw``)                    107.1                 46.7                  115.1                 48.0
goal                                    -                     at most 60            -                     at most 66
======================================  ====================  ====================  ====================  ====================

The power goals of the project's configurations are at most 60 mW at 1.0 GHz and 66 mW at 1.2 GHz, the allocation included.

Scan
----

Every flop is an ASAP7 scan flop (SDFH). Its output is QN, so the shift data inverts at each flop and the scan shift simulation checks each chain with the parity of its length. Synthesis maps each register to a flop that has a scan twin, and the flops are swapped for their twins after the floorplan.

There are eight chains (``scan_in[7:0]``, ``scan_out[7:0]``). The ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched by location after the first global placement. A chain stays inside one clock domain. Each domain gets a share of the eight chains in proportion to its flop count at the first synthesis, at least one, and its chains are balanced within 10% of each other. The ``clk_pix`` domain holds about 5% of the flops and gets one shorter chain.

No chain ends on the first stage of a synchronizer. The last flop of a chain drives the route to ``scan_out``, and on a first stage that load would shorten the time left for the synchronizer to resolve.

In shift mode the clock gates are open through its test enable, and the three clock ports carry ``scan_clk``.

Spare cells
-----------

The block carries spare cells that have no function at tape-out. They let a logic fix that is found after the base layers are made go into the metal layers alone. Every cell, fill included, then stays where it is, only wires and vias change, and the fix needs new masks for the metal and via layers only.

Groups
~~~~~~

The spares form 26 groups of 29 cells, 3.149 um2 a group. Each group holds what a small fix in a 1 GHz pipeline takes: a changed enable or select, an inverted condition, a compare bit, a net rebuffered after it is rerouted, or one more register stage.

=================  =====  ==========================================================
cell               count  use in a fix
=================  =====  ==========================================================
``INVx1`` RVT      2      polarity of a term or a control
``INVx2`` RVT      2      the same over a longer wire to the fix
``INVx2`` SLVT     1      the same on a ``clk_core`` path with little slack
``BUFx2`` RVT      2      a rerouted net rebuffered, or delay on a short path
``BUFx4f`` RVT     1      a net that the fix carries across a region
``BUFx2`` SLVT     1      a rebuffered net on a ``clk_core`` path with little slack
``NAND2x1`` RVT    3      an enable or a gating term, any two-input function with
                          an inverter
``NAND2x1`` SLVT   1      the same on a ``clk_core`` path with little slack
``NOR2x1`` RVT     3      an enable or a gating term
``AOI21x1`` RVT    2      an enable with a set or clear term
``OAI21x1`` RVT    2      the same in the other polarity
``AOI22x1`` RVT    1      a two-way select, with an inverter
``OAI22x1`` RVT    1      the same in the other polarity
``XOR2x2`` RVT     1      a compare bit or an inversion under control
``XNOR2x2`` RVT    1      the same in the other polarity
``SDFHx1`` RVT     2      a state bit or a pipeline stage, on a scan chain if needed
``TIELOx1`` RVT    2      holds the inputs of the cells above but the NAND2 and OAI
``TIEHIx1`` RVT    1      holds the inputs of the NAND2, OAI21 and OAI22
=================  =====  ==========================================================

Size x1 is the smallest that the layout may use, since the flow bars the xp and x1p sizes, whose pins crowd the router. Half of the standard cells lie within 12.5 um of the centre of a group, counted along x plus y, and 90% within 20.2 um (run SC1), so the inverters and buffers also come in stronger sizes to drive that wire. ``XOR2x2`` and ``XNOR2x2`` are taken because the kit draws them smaller than the x1 sizes.

The threshold flavour of a cell is set in the base layers, so a fix cannot change it. The block is mostly RVT, and the worst ``clk_core`` paths keep only 37.4 ps of setup slack at SS at 1.0 GHz and 22.4 ps at 1.2 GHz (Skew schedule). A cell that a fix puts on such a path must be fast, so each group carries one SLVT inverter, buffer and NAND2. The other spares are RVT, like the logic around them.

The flops are ``SDFHx1``, the scan twin of every register, so that a fix can also put its new flop on a chain. Its ``SI`` and ``QN`` then join the chain between two flops and ``SE`` joins ``scan_en``, all in metal. A chain that gains a flop is one bit longer, and the scan shift simulation checks it with its new length.

Every input of a spare is on a tie cell of its own group, the flops' ``CLK``, ``D``, ``SE`` and ``SI`` included, and every output is left open. No spare therefore drives or loads a net of the function or a clock net. A tie takes at most 20 inputs. Each group has both constants, so a fix finds a 1 or a 0 for an input that it does not use beside the spare.

Placement
~~~~~~~~~

The spares are inserted at the start of the detailed placement stage (``flow/spare_cells.tcl``), after the scan chains are stitched and before the rest of the cells is legalized around them. The 26 groups are shared among four regions in proportion to the standard-cell area of each region, which is its cell density times its extent. A unit belongs to a region by the prefix of its instance names. The areas are those of the globally placed cells at the start of the stage, in the spare-cell runs SC1 and SC2 (``runs/spare_cells.rst``).

=================================  ==================================================  ===============  ==========
region                             units (instance prefixes)                           logic area,      groups,
                                                                                       1.0 / 1.2 GHz    1.0 / 1.2
=================================  ==================================================  ===============  ==========
fetch engines and AXI              ``g_engine``, ``u_axi``, ``u_fifo_main``,           1,252.5 /        4 / 4
                                   ``u_fifo_inset``, ``u_fifo_gfx``                    1,234.5 um2
pixel pipeline                     ``u_issue``, ``u_unpack_*``, ``u_chroma_*``,        2,113.7 /        7 / 8
                                   ``u_rgb2ycc``, ``u_window``, ``u_blend``            2,166.7 um2
buffer selector and configuration  ``u_buf_select``, ``u_cfg``, ``u_dec0``,            3,887.1 /        14 / 13
                                   ``u_dec1``, ``u_status``, the reset synchronizers   3,871.3 um2
output path                        ``u_out_fifo``, ``u_timing``, ``u_pix_out``         135.9 /          1 / 1
                                                                                       134.6 um2
=================================  ==================================================  ===============  ==========

Each region gets at least one group, and the groups left over go to the largest remainders. Inside a region the groups are spread by splitting its cells across the longer side of their extent, by cell area, until each part holds one group. A group is centred on the cell nearest to its part's area-weighted median, and its cells take the free sites nearest to that centre, the ties first and the widest cells next. The spares lie on the rows only, so never in a macro channel, from which the floorplan cuts the rows. They keep out of the 2 um halo of every macro and off the taps. The stage writes each group's region and centre into ``reports/spare_cells.txt`` in the build folder.

The spares are locked in place, and they and their tie nets are set dont_touch. Legalization, timing repair, the tree builder, the routed repair and fill therefore leave them where and as they are. Inserted after stitching, they are never seen by the scan stages, which would stop on a scan flop whose clock reaches no clock port. The placement check leaves a spare flop out of the scan coverage while its ``SI`` is on its tie, and the clock report leaves its clock pin out of the clock sinks while that pin is on its tie. A spare flop that a fix puts on a chain and a clock is then counted like any other.

The spares take 81.88 um2 of 754 cells in both grades, 0.43% of the core. The starting utilization with them stays within 53% to 55% (own checks ``check_targets/start_utilization`` and ``check_targets/start_utilization_spares``, runs SC3 and SC4):

=========  =====================  ==================  ===============================
grade      starting utilization   with the spares     spares' share of the routed
                                                      standard-cell area
=========  =====================  ==================  ===============================
1.0 GHz    54.01%                 54.44%              0.99% of 8,266.2 um2
1.2 GHz    54.11%                 54.54%              0.99% of 8,266.9 um2
=========  =====================  ==================  ===============================

Metal-only fixes
~~~~~~~~~~~~~~~~

A spare is named ``spare_GROUP_KIND_N``. The kind is the cell's function (``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``sdfh``), and N counts the spares of that kind in the group, whatever their size and flavour. The ties of a group are ``spare_GROUP_tie_low_N`` and ``spare_GROUP_tie_high_N``, on the nets ``spare_GROUP_low_N`` and ``spare_GROUP_high_N``. The procedure below is that of release 2.2's fix, the discarded-packet flag in both grades (runs Z1 and Z2 in ``runs/release_2_2.rst``). Its flow, ``eco/eco.mk`` with the scripts and patches in ``eco/``, stays in the tree outside the build, and the ``metal-eco-`` targets named below run at commits 6da3fc9 to e9a149a. Each stage is a script on the routed base that finds its objects by query and leaves a checkpoint:

1. Synthesize the changed RTL with the released synthesis script, and list the points whose function changed with the equivalence checker, registers paired by name (``diff/targets.json``). The flag gave two new registers and one changed output, ``m_axis_stat_tdata[34]``.
2. Express each changed point over the fewest nets of the base layout that the equivalence check proves equal to an RTL signal: a register's D or QN, a clock gate's enable, or the input of a port buffer (``eco/patch_logic.py``, ``patch/patch.sv``). The script enumerates every value of the point's registers and inputs, so each step is exact, and a register or input that no such net stands for stays an input of the patch. Taking the cones down to registers instead would have copied the beat select and the parser's count compare.
3. Map the patch onto the spare masters alone, with synthesis barred from every other cell (``patch/mapped.v``).
4. Take the spares from the group nearest, on average, to the base pins that the patch joins, and from its nearest neighbour only where a function runs out (``eco/assign_spares.py``). A mapped cell may take a spare of another size or flavour of its function, and every spare keeps its name, because the frozen check counts a renamed cell as removed and added.
5. Rewire (``eco/3_rewire.tcl``). Clear the dont_touch of the spares and their tie nets, because the database refuses to disconnect a pin of a dont_touch instance (ODB-0370), cut each used pin from its tie, join the patch's nets, and set dont_touch again. Join a changed output behind its port buffer, by moving the buffer's input from the old driver to the patch, because a metal-only fix cannot add the buffer that the electrical check needs. Clock a spare flop from the leaf of its RTL clock nearest to it. Where that clock is a gated clock without a tree below its gate, as for ``packet_discarded``, the leaf is the gate's own output net. Put the flops on the chain of the nearest ``clk_fab`` scan flop, ahead of it, with its shift enable.
6. Pad hold with spares of the same group. In the first trial the flag's clock came from a leaf of clock gates, about 40 ps before the copy's gated clock at FF, and the first route held the copy's ``SI`` by -8.0 ps and its ``D`` by +0.1 ps. Two buffers on ``SI`` and an XOR2 with one input on its tie on ``D`` pad them. With the flag on a register leaf as well, both paths hold by +37 ps or more at FF in both grades (``make metal-eco-new-paths``). Whether the pads are still needed was not tried.
7. Route the touched nets alone (``eco/4_route.tcl``): global routing in incremental mode, the old wires of each touched net destroyed, then detailed routing and extraction. No repair, no detailed placement, and the fill stays as it is.
8. Write the final views without fill (``eco/5_final.tcl``), and the hand-off views, own checks and sign-off as for the base.

The fix's sign-off configuration freezes the base against the DEF as taped out, kept outside the build folder, with no ``except``:

::

   [frozen]
   start = "$start/echizen_pip.def"   # build/metal_eco_start/GRADE, checked against eco/base_def.sha256
   keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
   layers = ["M8", "M9", "V7", "V8"]

``base_layers`` compares the cells and their places, fill included. A spare that is rewired in metal keeps both, so it passes. An ``except`` on the spares would let a fix resize, swap or remove a spare without the check seeing it. ``layers`` can name only the layers that the fix leaves as they are. Each via that joins a spare's pin or cuts it from its tie changes the metal on both its sides, so M1 changes, and a rerouted net whose old wires are destroyed changes every layer it ran on. The report ``reports/changed_layers.tsv`` (``make metal-eco-layers``) lists them. The flag changed M1 to M7 and V1 to V6 in both grades, so it needs those 13 masks. The logic of the fix is judged by the equivalence checks against the synthesis of the changed RTL.

Compact derivative
------------------

The compact derivative, level ``echizen_pip_compact``, carries the function of the 1.0 GHz grade in
a core an eighth smaller, for an SoC that has a smaller slot for the compositor. It reads the sources
in ``rtl/``, as the grades do, and is synthesized with the same synthesis script. Its sign-off
configuration includes the level's faults file, ``signoff/echizen_pip.faults.toml``. Every
requirement of the 1.0 GHz grade holds unchanged. The one departure from the released outline is the
starting utilization: 62% against 54%.

The outline, budget, grid and tree figures below come from release 2.3's runs of the derivative
(C1, C2, R1 and R2 in ``runs/compact_floorplan.rst`` and ``runs/release_2_3.rst``), on the RTL of
that release.

``DERIVATIVE=compact`` on the make command line selects it, or a target with ``-compact`` appended
(``make place-compact``). It builds in ``build/flow_compact`` from ``designs/echizen_pip_compact.json``
and ``signoff/echizen_pip_compact.toml``, and the settings in ``flow/derivative_compact.tcl``, which the
flow reads after the grade's, replace those of ``flow/settings.tcl`` that differ. The released levels
take every code path as before.

Outline
~~~~~~~

The outline follows the formula of the floorplan section at 62%, with the cells of the derivative's
first synthesis (``floorplan:`` lines of its floorplan stage, run C1):

==========================  ==========================================
quantity                    compact derivative
==========================  ==========================================
cells and macros            6,615.0 + 3,604.8 = 10,219.9 um2
core area at 62%            16,483.7 um2
core width x height         3,363 sites by 337 rows, 181.602 x 90.990 um
core area as built          16,524.0 um2
die                         185.922 x 95.310 um (17,720.2 um2)
starting utilization        61.85%
==========================  ==========================================

The locked goal on ``die_area_um2`` is 17,650 to 17,850 um2. The own checks hold the starting
utilization to 62% within one point, with and without the spare cells (``check_targets``), and the
placement check reads the same target from ``fp_utilization``.

Floorplan
~~~~~~~~~

The data flow is the released one: beats arrive at the north edge over the fetch FIFOs, the
configuration and status streams at the west end of the north edge, the decoder ports on the west
edge, and pixels leave at the east edge. The derivative keeps its order and every rule that the
released routing record proved: the six back-to-back pairs of banks with their pin edges facing
5.31 um channels, the pair step of 22.032 um on the site and M5 track grids with an M5 track just
outside each pin edge, the 18.9 um north band for the write side, the 4 um east margin of the row, the
2 um halos, the channels cut from the rows, and the output macro at the east edge in R0.

The row is 126.9 um long, which no longer fits between a third of the 181.6 um core and the east
margin. It therefore starts where its east end lies 4 um inside the core edge, at x 52.54 um, 28% of
the core width in (the track alignment leaves the last bank's east edge 4.34 um inside); ``fp_fifo_west_fraction`` is 0.27, and the placement check holds every bank east
of it. The banks stand from y 38.88 to 72.48 um, and the output macro at x 175.40, y 4.32 um. That
leaves three regions of rows (``scripts/region_density.tcl``):

===========  ======================================  ==========
region       extent (um)                             rows (um2)
===========  ======================================  ==========
west         x 2.16 to 50.54, whole height           4,373.8
north band   x 50.54 to 183.76, y 74.48 to 93.15     2,482.0
south band   x 50.54 to 183.76, y 2.16 to 36.88      4,245.7
bank row     channel ends and the east margin        60.9
===========  ======================================  ==========

Density budget
~~~~~~~~~~~~~~

Cells grow after synthesis. In release 2.1's 1.0 GHz build, 6,649.3 um2 synthesized became 7,917
um2 at detailed placement and 8,291.6 um2 routed, a factor of 1.247, with scan flops, port and tie
cells, the trees, hold and repair buffers and the spares. The budget scales each unit's synthesized
area by that factor and sets it against the rows of its region. The routed density ceiling is 80%
of a region's rows: the last fifth is the room in which legalization puts the tree, hold and repair
buffers beside their loads, and the released layout, at 61% routed, used 21.7% of its global-route
tracks with its tightest gcell at 95% of what detailed routing fills, so the layers have room for
the denser rows.

The west region cannot hold the control units. ``cfg_regs``, ``buf_select`` and the decoder ports
alone come to 3,915 um2 routed, 90% of its rows. So ``status``, which drives the status stream at the
west end of the north edge, goes to the north band beside the write side, and the rest of the
control units that the west region cannot take under the ceiling, about 415 um2 routed, to the
west end of the south band, under the main banks:

===========  =================================================  ===========  ===========  ========
region       units                                              synthesized  routed       density
                                                                (um2)        estimate     planned
===========  =================================================  ===========  ===========  ========
west         ``cfg_regs``, ``buf_select``, decoder ports, up    2,806        3,499        80%
             to the ceiling
north band   fetch engines, ``axi_read``, fetch FIFOs' logic,   1,256.9      1,567        63%
             ``status``
south band   pixel pipeline, output path, top level and         2,551.6      3,182        75%
             synchronizers, the control units' remainder
whole core                                                      6,614.8      8,249        74%
===========  =================================================  ===========  ===========  ========

The budget plans the regions and is no fence: the placer takes every cell where its nets pull it,
and ``scripts/region_density.tcl`` measures where the cells went. The global placement density is 0.74. The placer sees 66.8% of its free area filled (run C1), and
0.74 leaves the same seven points above it as the released 0.62 above 55.0%.

Pins
~~~~

The pins stay on the released edges and layers, in the released order along each edge. The edges
are shorter, so each pin region is that of the floorplan section, computed from the derivative's
core and bank row (``io_pin_regions`` in ``flow/common.tcl``). ``flow/pin_order.tsv``, which ``make
pin-order`` writes from the released 1.0 GHz floorplan, gives each pin its place in its region as a
fraction from the region's first to its last coordinate. The floorplan stage of every level puts each
pin at that fraction of its own region, on the nearest track that keeps the released order and the
pin placer's spacing of 0.096 um, and stops if a region's pins do not fit. The clock pins are placed by
hand as in the released floorplan. The derivative's sign-off configuration keeps ``pin_order`` in a
``[frozen]`` table against the final DEF of the 1.0 GHz level in the same tree
(``build/flow/final/echizen_pip.def``), so the sign-off command judges each pin's edge and order.
``make signoff`` of the derivative builds that DEF first when it is missing. The positions and the distances
that the port budgets see are in *ECHIZEN-PIP integration*, The compact derivative.

Power grid
~~~~~~~~~~

The derivative spends the released power in a smaller core: 47.1 mW at the workload, 25 mW of it the
macros' allocation, over 16,524.0 um2 against 18,985.0 um2, so the power density rises by 14.9%. The
chip grid feeds each rail only at the die edges, through the ends of the M8 and M9 straps, so the
drop of a strap grows with its current per length times the square of its distance to a fed end:
with the current density up by a factor of 1.149 and both spans down by a factor of 0.933 (181.6
against 194.8 um, 91.0 against 97.5 um), that product is 1.149 x 0.933\ :sup:`2` = 1.00 of the
released one. The released straps, which dropped 1.03% on ``VDD`` and 0.97% on ``VSS``, therefore
serve the derivative unchanged: M5 and M6 at a 5.4 um pitch (0.12 and 0.288 um wide), M7, M8 and M9
at 10.8 um (0.544, 1.6 and 1.6 um wide), with the same offsets from the core's corner. The
shorter core holds 35 M5, 17 M6, 17 M7, 8 or 9 M8 and 17 M9 straps a rail, against 37, 18, 18, 9 and
18 (the final DEFs of runs C2 and B1). A sparser grid
would free M6, the most used layer of the global route at 39.5%, but the tightest gcell is at 92%
of what detailed routing fills, so no track is short, and the drop would rise toward the 3% share.
Run R1 measured 1.06% on ``VDD`` (7.41 mV) and 0.98% on ``VSS`` (6.86 mV), both at the output macro,
as the estimate gave.

Clock trees and skew schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built by the released clock-tree stage for the derivative's own sink positions:
``clk_core`` still enters at the south-west corner and its trunk runs on M6 and M7 to the sink
centroid, which lies further west with the bank row. Each register-file gate moves beside its macro
pin and hangs on a feed buffer of its own, and the stage checks every feed net as in the released
grades. In run R2 the six feed nets' other loads land at most +3.1 ps later than before the gates,
against the 5 ps tolerance. The latest sinks at SS are at 185.1 ps (``clk_core``), 189.1 ps
(``clk_fab``) and 175.0 ps (``clk_pix``), and the skews 17.7, 18.1 and 10.5 ps, all under the
350 ps and 80 ps limits.

The skew schedule is decided on the derivative's own routed path classes, and
``constraints/clk_core_skew_compact.tcl`` schedules no group, for the reasons it cites from run C1:
the classes beside the banks keep hundreds of ps of setup slack at SS, the read-advance loop cannot
take an offset, and the worst ``clk_core`` paths, +45.0 ps in the layout tool's timing, run between
pipeline stages of one unit (the window, the colour converter and the blender). The bank ``rclk``
pins land between 4.0 ps before and 10.5 ps after the mean ``clk_core`` register arrival at SS.

Results
~~~~~~~

The figures of the derivative against release 2.1's 1.0 GHz layout are in *ECHIZEN-PIP integration*,
The compact derivative. The density budget held: routed, the regions stand at 73.6% (west), 78.5%
(north band) and 73.3% (south band), 74.4% in all, under the 80% ceiling, and the global route of the
first and only floorplan had one gcell edge over its adjusted capacity, with free tracks, as the
released layout has (``runs/compact_floorplan.rst``).

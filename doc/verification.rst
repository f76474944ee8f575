ECHIZEN-PIP verification
========================

ECHIZEN-PIP is checked by a reference model and a self-checking top-level testbench, both written from the
interface specification (*ECHIZEN-PIP interface*) and not from the RTL. The model predicts every active
pixel, every fetch, every frame-buffer release and every status packet. The bench drives all ports of
``echizen_pip`` with its three clocks and compares what comes out against the model, cycle by cycle where the
specification fixes the cycle and by content and order where it does not.

Running the bench
-----------------

The sign-off command builds the bench in Verilator and runs it once for each run listed under ``bench`` in
``design.json``::

    signoff run signoff/echizen_pip.toml --only lock,design,bench --out build/tb/so

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every failed check prints a line that starts with
``BENCH ERROR`` and gives the simulation time, so you can find the first fault in the run's log. Add
``+debug`` to a run's command (the ``.cmd`` file beside its log) to print every model vsync event, every
status     packet, every release and the port activity every 20 us.

The fault phases also run alone at the rated clocks, as ``+test=modechange``, ``+test=pushedge``,
``+test=oddwin``, ``+test=restartcfg``, ``+test=blankframe`` and ``+test=coreedge``.

Two own checks run the same bench in the simulator. ``make bench-xstate`` runs the twelve runs in four
states, and ``make whole-frame`` runs one whole 3840x2160 frame (``+test=frame``). Both take the ``clk_core``
period from the grade's design description.

Files
-----

=====================================  ============================================================================
file                                   contents
=====================================  ============================================================================
``model/pip_model_pkg.sv``             register map and reset values, plane images, V210 and ARGB8888 packing,
                                       chroma interpolation, colour conversion, inset coverage, blending, frame
                                       fetch addresses, and the buffer selection of one decoder
``tb/pip_bench_pkg.sv``                scoreboard: configuration shadow and active sets, both decoders' tables,
                                       the buffer registry, expected releases, fetch order and status records
``tb/pip_axi_memory.sv``               AXI4 read slave that answers from the plane images
``tb/pip_decoder_agent.sv``            decoder agent with four-phase push and release and their protocol checks
``tb/echizen_pip_tb.sv``               clocks, resets, display tracker, pixel monitor, configuration driver,
                                       status receiver, the twelve runs, the six fault phases and the
                                       whole-frame run
``bench/echizen_pip_xmonitor.sv``      monitor of unknown outputs for the four-state runs
``bench/clock_gate_cells.v``           two-state models of the two clock-gate cells, for the whole-frame run
``bench/read_error_reset_tb.sv``       directed run of the read error counts across a fabric reset
``bench/echizen_pip_gate_monitor.sv``  load-enable rates of the clock gates in the workload run
=====================================  ============================================================================

Reference model
---------------

A plane image is a function of plane, base address, content generation, row and pixel, computed by a
32-bit hash, so no frame is stored. A video sample is ten bits of the hash and a graphics pixel is
premultiplied ARGB in which a quarter of the pixels are fully clear and a quarter fully opaque. The memory
packs these samples into 32-byte beats exactly as the specification lays out V210 and ARGB8888, and the
model reads them back as pixels, so an error in the unpacking shows as a wrong pixel.

The compositing functions follow section *Compositing* term by term: source pixel and row from crop and
window, chroma of odd pixels from the average of both neighbours or, at the last pixel of a window line,
from the left one, the colour conversion with its clamps, the outer and inner coverage of the rounded
inset, the border colour, and both blends. Bit 0 of ``crop_x``, ``win_x`` and ``win_w`` is ignored, as the
specification requires.

The decoder model follows section *Buffer selection*. At each vsync event it flushes or advances the
display time, shows the due entry with the greatest timestamp (the last pushed of equal ones), releases the
other due entries as drops and the replaced frame last, and counts repeats and drops. A repeat is counted
only when a frame is already shown.

Bench
-----

Display tracker
~~~~~~~~~~~~~~~

The tracker locks onto ``pix_hsync``, ``pix_vsync`` and ``pix_de`` and then predicts all three on every
clk_pix edge from the programmed ``H_TIMING`` and ``V_TIMING``. It locks after one whole frame matches.
Once locked, any difference is an error, except after a reset or a change of timing, when it lets go and
locks again. Pixels are checked from the first frame that matches. The model takes each vsync event eight
pair clocks before the tracker sees it at the port, so that nothing the block does in answer to the event
can reach the bench before the model knows of it. Only ``cfgsweep`` and the ``pushedge`` phase take it 24
pair clocks after, so that the swept packet or push is in before the model decides. At the event at which a
locked timing changes, the tracker skips that event's ``pix_vsync`` pulse, which follows the model's event by
up to a line, so the model counts the event once.

The decoders and the configuration driver act only while the tracker is locked and outside a guard window
around each vsync event (60 ns before, 120 ns after), because the fabric clock learns of the event a few
cycles after the display clock and the outcome of a push or packet in those cycles is not observable.
The exceptions are ``cfgsweep`` and the ``pushedge`` phase, which aim at that window on purpose. A push
acknowledged near an event is placed before or after it by the ``clk_fab`` edge of its ``push_ack`` against
the event's cycle found at the ports.

Bring-up
~~~~~~~~

After reset the display stands at line 2160 of the reset timing, so the first vsync event comes at line
2168. A ``V_TIMING`` with a smaller total applied there leaves the line counter above the new total. To
avoid running on to its wrap, the bench first programs a vertical total of 2171 with the final active and
sync lines, takes the first event from the first AR it starts (that event shows no vsync pulse), and then
programs the final total, which applies at the next event. After ``rst_fab_n`` every register returns to
its reset value and the display reloads the reset timing, so the bench restarts the display with
``rst_pix_n`` and repeats this bring-up before it checks frames again.

Pixel monitor
~~~~~~~~~~~~~

Every active pair is compared with the model, and ``pix_data`` must be zero outside active video. A frame
is checked in one of three modes.

========== ==================================================================================================
mode       allowed
========== ==================================================================================================
strict     only the model's pixels
underflow  per line, the model's pixels and then ``FILL_COLOR`` to the end of the line; a line that begins
           with the fill colour makes the rest of the frame fill colour
restart    as underflow, but a later line may be whole again
========== ==================================================================================================

Frames are strict unless a run allows underflow, or a reset started a restart. After a reset, the frame in
which it lands and the next two are in restart mode, and every frame after that must be exact. A reset
that lands while the vsync event is still crossing between clocks also puts the frame that just ended in
restart mode.

Memory, fetches and ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every buffer sits in its own 64 MB region, so an address names its buffer. The memory returns beats with a
latency of 8 to 24 fabric cycles by default, interleaves beats of different IDs at random and can hold
``arready`` low, prefer one ID or stall both channels. It checks every AR (multiple of 32, ``arlen`` at most
7, ``arsize`` 5, INCR, no 256-byte crossing, stable until accepted) and asserts that ``m_axi_rready`` is high
on every fabric cycle from the fifth after reset.

A ``rst_core_n`` restarts the frame, so the bench fails any new AR from the 17th ``clk_fab`` cycle of a
core reset to its end. The first 16 cycles allow for the reset's two synchronizers and a burst already on
its way to the port.

In every strict frame the beats of each plane must arrive in exactly the model's fetch order (window lines
top to bottom, from the beat of ``crop_x`` to the beat of ``crop_x + win_w - 1``), all of them before the
next vsync event. A buffer belongs either to its decoder or to the block. An AR into a buffer that its
decoder owns is an error, and the memory scrambles a buffer's contents whenever it goes back to its
decoder, so a fetch from a released buffer also shows as wrong pixels.

Decoder agents
~~~~~~~~~~~~~~

Each agent pushes frames from its own pool of twelve buffers with random delays between the phases, and
puts random values on the push bundle outside a push. It answers releases after 1 to 12 ns and lowers
``rel_ack`` 1 to 12 ns after ``rel_req`` falls. It checks both four-phase handshakes, that ``rel_base`` holds
until ``rel_ack``, that each release names a buffer the block holds and that the model expects, that drops
come before the replaced frame, and that ``rel_req`` for a replaced frame rises only after an AR of its
successor has been presented. A push that the model's table cannot take waits, and its ``push_ack`` must not
rise before the model frees an entry. An agent makes one push at a time, and a push that starts while another
is open is a bench error.

Status packets
~~~~~~~~~~~~~~

Each packet must have seven beats with ``tlast`` on the last. The bench checks the frame number (1 after
``rst_fab_n``, then one more a frame), that no packet was skipped, the main and inset bases shown in the
frame, the graphics base, the repeat and drop totals (either before or after the selection of the packet's
own event, because the specification does not say which), the underflow flag against what the output
showed, the restart flag within two frames of a restart and never elsewhere, the pixels issued
(``2 * h_active * v_active``), and that the active cycles are not fewer than the pixels issued.

Runs
----

Unless a row says otherwise, a run uses frames of 64 active pairs in 100 to 136, 4 to 10 active lines in
7 to 14, ``LINE_LEAD`` 32 to 48, clk_fab 1.25 ns and clk_pix 2.0 ns, with all three planes on. ``clk_core``
runs at the period that ``+period_ns`` gives, which the sign-off command sets from the design description
(1.0 ns, or 0.833333 ns in the 1.2 GHz grade), and at 1.0 ns without it.

============= =================================================================== ==========================
run           drives and checks                                                   specification section
============= =================================================================== ==========================
workload      3840-pixel lines of 2200 pair clocks, 4 of 8 lines, every clock at   Status stream, Compositing
              its period (clk_pix 3.367 ns), all three planes, new frames on
              both decoders; prints ``FIGURE frame_cycles``, the
              active cycles of one frame times 2160 over its lines
fastpix       clk_pix 1.6 ns, so output credit never blocks issue; 60 active      Status stream
              pairs, so that lines end at output FIFO words that a 64-pair
              line never ends at; the active cycles of the status packet must
              lie between the pixels seen at the port and that count plus 8
              cycles a line; prints the cycles a line over one pixel a cycle as
              ``FIGURE fastpix_line_overhead``
decoders      display time steps of 16,667 (1 MHz) and 833,333 (50 MHz);          Buffer selection
              decoder 0 at 24, 50 and 60 Hz with late frames, decoder 1 at 60
              and 120 Hz, equal timestamps and pushes to a full table; the run
              must see repeats, drops and at least one waiting push; then
              the ``modechange`` phase (Release 2.4) and the ``blankframe``
              phase (Fetch ahead and core-reset figures)
seek          inset hidden for 12 frames while its decoder pushes, then shown;    Buffer selection
              a flush that jumps display time 1,000,000 ahead with frames in
              the table, then frames at the new time; then seven frames into
              the emptied table, of which the first two fall due and leave it,
              and two newer frames in their place, so that all seven fall due
              at one event with one timestamp and the last push must win over
              the five older frames still in the table (the model must then
              show the last push with six drops); then the ``pushedge``
              phase (Release 2.4)
cfgsweep      three malformed packets (count 0, early ``tlast``, late             Configuration stream
              ``tlast``) and an index above 0x1b; then a packet that moves the
              inset with its ``tlast`` one fabric cycle later each time across
              the vsync event; both outcomes are tried on the pixels and the
              move to the next event must happen once and stay
axi           ``arready`` 30 % and 10 %, ``rvalid`` 60 %, latency 2 to 90 cycles,   AXI4 read master
              graphics then main bursts returned first, random ``rresp`` and
              ``rlast``, status ``tready`` low a quarter of the time
stall         2048-pixel lines of 2200 pair clocks at clk_pix 3.367 ns; a 5 us     Underflow, Frame restart
              stall of both AXI channels from the request of line 1 (fill to the
              line's end, next line whole), then a stall of 1.6 lines from the
              request of line 0 (rest of frame fill, next frame exact)
chroma        clk_pix 8 ns, so output credit throttles issue; six crops and       Main and inset video,
              windows, crops starting inside a beat, windows ending inside and    Graphics color
              at the end of a beat; a ``CSC_Y`` of 600, 1200, 400 and 200, so     conversion, Status stream
              bright graphics clamps Y at 1023; with each window a ``CSC_CB``
              and ``CSC_CR`` whose alpha offset of 514 or -514 puts opaque
              graphics across one clamp limit of each row, and across the
              other at the next window; the run must see Cb and Cr below -512,
              above 511 and within 8 codes inside each limit; then
              ``rst_core_n`` held for 11 us (11,000 ns over the ``clk_core``
              period, rounded up) from 1 us before a vsync event,
              across two events of 8.8 us frames, after which every vsync
              event must still bring its own status packet; then the
              ``oddwin`` phase (Release 2.4)
decreset      ``rst_fab_n`` with a push requested, acknowledged and withdrawn,     Decoder ports
              and with a release requested, acknowledged and withdrawn; the cut
              push has timestamp 0, so a second capture would be shown
resets        each reset alone in traffic; an error beat accepted at the          Clocks and resets,
              ``clk_fab`` edge at which the synchronized ``rst_fab_n`` asserts,   Frame restart, Read errors
              which no packet may count; after ``rst_fab_n`` a packet and a
              push in the first cycle; then the ``restartcfg`` phase
              (Release 2.4)
minreset      random start (``+verilator+rand+reset+2``, random inputs and         Clocks and resets
              random push and release levels), every reset at its minimum length
              alone and together, ``rst_core_n`` in each of the six core cycles
              and ``rst_fab_n`` in each of the four fabric cycles after the vsync
              event, ``rst_pix_n`` alone and in each of four pixel cycles
coresweep     ``rst_core_n`` at its minimum length in each ``clk_core`` cycle     Status stream, Clocks and
              from 0 to 20 after the ``clk_pix`` edge before the event's, twice   resets
              each; the packet of the frame that ended must carry both its
              figures or neither, and the sweep must see both outcomes; then
              the ``coreedge`` phase (Fetch ahead and core-reset figures)
============= =================================================================== ==========================

Results
-------

These are the results of the whole sign-off runs of ``make signoff`` and ``make signoff GRADE=1200`` at
commit 37e1bc4, built from one clean checkout. In each, all twelve runs pass at the grade's period on the
RTL and, from four start states each, on the synthesized and the final netlist. The bench check of the
1.0 GHz run gives 16.4 s for the twelve runs on the RTL together (its figure ``rtl_simulation_s``).

At commit 2bca665, on the RTL, every run then in the bench also passed from three random start states
(``+verilator+rand+reset+2`` with ``+verilator+seed+1``, ``2`` and ``3``) and from all ones
(``+verilator+rand+reset+1``). These fill the block's flops and the bench's own uninitialized variables and
reseed ``$urandom``.

=============== ====== ==============================
start state     passes CPU time of the eleven runs
=============== ====== ==============================
seed 1          11/11  18.3 s
seed 2          11/11  17.8 s
seed 3          11/11  18.8 s
all ones        11/11  18.4 s
=============== ====== ==============================

============= ====== ============================================================================
run           result notes
============= ====== ============================================================================
workload      pass   prints ``FIGURE frame_cycles 8298720``
fastpix       pass   status and port counts agree, two cycles a line over one pixel a cycle
decoders      pass
seek          pass
cfgsweep      pass
axi           pass
stall         pass
chroma        pass   one status packet for every vsync event around the 11 us core reset
decreset      pass
resets        pass
minreset      pass   random start state (``+verilator+rand+reset+2``)
coresweep     pass   both outcomes seen, each packet with both figures or neither
============= ====== ============================================================================

========================== ============ ==================================================================
figure                     value        meaning
========================== ============ ==================================================================
``frame_cycles``           8,298,720    15,368 active cycles for 4 lines of 3840 pixels, times 540
``fastpix_line_overhead``  2            active cycles a line beyond one pixel a cycle, unthrottled
========================== ============ ==================================================================

The goal is at most 8,300,000 cycles a frame. The whole-frame check below measures the same 8,298,720 over
all 2160 lines, with 1,280 cycles to spare.

Coverage passed its bars (90% of lines and of branches over all runs) with 99.3% of lines (1,437 of
1,447) and 98.8% of branches (576 of 583), and two points in constant functions were left out by the
command. Mutants passed. The runs caught 28 of the 30 mutants drawn over all modules (93.3%, with twenty-one
others set aside by the command's rule and redrawn) and 18 of the 20 drawn in control logic (90%), with the
same four survivors in both grades. Six mutants that survived earlier runs are now caught:

========== ================================================================ ============ =====================
module     mutant                                                           run          what shows it
========== ================================================================ ============ =====================
status     a constant of the core-figures wait compare inverted             chroma       a packet is skipped
           (``WAIT_CORE`` state), so the wait never times out                            after the long core
                                                                                         reset
rgb2ycc    bit 8 of the Y clamp constant 1023 inverted                      chroma       Y of bright graphics
                                                                                         is 767, not 1023
out_fifo   bit 5 of the pix-side read pointer stuck at 0 while it holds     fastpix      a 60-pair line ends
                                                                                         with bit 5 set, and
                                                                                         the next line is fill
buf_select entry 6's newer-than-entry-1 bit of decoder 1 stuck at 1 where   seek         the refilled table
           the scan reads entry 6                                                        shows the older frame
                                                                                         of entry 6, not the
                                                                                         last push in entry 1
status     the core-arrived condition of the pixel figure inverted          coresweep    the frame that ended
                                                                                         before ``rst_core_n``
                                                                                         reports 0 pixels with
                                                                                         1,040 active cycles
pix_issue  bit 21 of the frame pixel counter stuck at 0 at the vsync        whole frame  the status packet
           restart of the count                                             (own check)  counts 2,002,944
                                                                                         pixels, not 8,294,400
========== ================================================================ ============ =====================

The ``WAIT_CORE`` mutant survived the 1.2 GHz grade's mutant check once the bench ran at 0.8333 ns, because
``chroma`` held its core reset for 11,000 cycles, 9.17 us at that period, which covered one vsync event
instead of two. The reset now lasts 11 us at any period. From release 2.5 on, ``core_cut`` takes 0 and 0 at once for a core in reset, so this mutant survives again, as an equivalent at the ports (Fetch ahead and core-reset figures). The bit-21 mutant only shows in a frame that
issues at least 2,097,152 pixels, which no bench run reaches within the run-time budget, so the sign-off
mutant check still counts it as a survivor. ``runs/mutant_tests.rst`` gives the runs.

These four still survive. The first is equivalent to the RTL, and no run that the RTL passes can show the
next two:

========== ===================================================================================
module     surviving mutant and why no run catches it
========== ===================================================================================
rgb2ycc    bit 3 of the Cb sum inverted in the read that the upper clamp compares with 511. The
           compare depends only on bits 13 to 9 of the sum. 512 is a multiple of 16, and flipping
           bit 3 moves a value by 8 within its own block of 16, so no value crosses the limit and
           the mutant is equivalent. A SAT proof of both compares on every 14-bit sum agrees, and
           ``chroma`` shows 59 Cb values from 504 to 511 and 160 above 511 with no difference.
pix_issue  ``pending`` stuck at 0 where the first-line flag of a queued request is chosen. The
           queued flag and the live one differ only when line 1 is requested while line 0 still
           waits behind the previous frame's last line. Line 1 is requested at pair clock
           ``h_total - LINE_LEAD`` of line 0, by when pair clock 0 of line 0 has found no
           frame-start pair, so the frame already shows ``FILL_COLOR`` and has asked for a
           restart, which clears the queue. Only flushed pairs are affected. A copy of the design
           with the mutant, run in lockstep with the RTL through all twelve runs at both periods,
           differed at no output.
cfg_regs   the reset term of the core copy's clock-gate enable stuck at 1. The core copy then
           follows the settings bundle one cycle after each write. It differs from the RTL's only
           in the two or three cycles after each copy, in vertical blanking, where any pair still
           issuing belongs to a line that the display has passed and is discarded, and from the
           end of ``rst_core_n`` to the restart's reload, while the core is held. The lockstep copy
           differed at no output in any of the twelve runs at either period.
pix_issue  bit 21 of the frame pixel counter stuck at 0, as above: caught by the whole-frame check
           and by no run within the bench's time.
========== ===================================================================================

Earlier runs of the bench found faults that the RTL has since mended: the replaced frame was offered back
before any AR of its successor, the active cycles fell to about one a pair when output credit throttled
issue (the workload then printed 4,289,760), the RTL's own assertions fired at 1 ns from a random start
state, and after ``rst_pix_n`` alone the reloaded vertical total lay below the line counter, which then ran
on to its 12-bit wrap. The bench itself had three faults, also mended. It drove configuration beats at the
rising edge, so the first beat after a wait for ``tready`` was lost, and it expected a push raised inside a
fabric reset to be taken. In ``resets``, a feed that had waited out ``rst_fab_n`` and the first frame after it
could push on one decoder in the same cycle. The block took one push, while the model took both and from
frame 14 expected a buffer that had already been released. Whether the two met depended on the start state,
so the run failed from some random starts and from all ones.

Four-state runs
---------------

``make bench-xstate`` runs the twelve runs in the simulator's four-state mode, where every register and
memory word starts unknown, at the grade's ``clk_core`` period. A monitor beside the bench
(``bench/echizen_pip_xmonitor.sv``) reads only the block's ports. From the fourth edge of each domain's
clock in reset, it counts every unknown bit where the interface specification defines the output:

============================== ==============================================================
output                         checked
============================== ==============================================================
``pix_de``, ``pix_hsync``,     every ``clk_pix`` edge
``pix_vsync``
``pix_data``                   every ``clk_pix`` edge, blanking included, where it must be zero
``m_axi_arvalid``,             every ``clk_fab`` edge, and the AR payload while ``arvalid`` is
``m_axi_rready``               high
``s_axis_cfg_tready``          every ``clk_fab`` edge
``m_axis_stat_tvalid``         every ``clk_fab`` edge, and ``tdata`` and ``tlast`` while
                               ``tvalid`` is high
``dec*_push_ack``,             every ``clk_fab`` edge, and ``rel_base`` while ``rel_req`` is
``dec*_rel_req``               high
============================== ==============================================================

A run fails on its own verdict, on any unknown sample, on a ``clk_core`` period more than 1.1 ps from the
grade's, and when it leaves no result. In both grades all twelve runs passed with no unknown sample, in
about 10 s on four cores.

The released RTL failed every run in four states, with ``pix_data`` unknown on every pixel of frames 3 and
4. The blender multiplied an inset pixel that no inset fetch had yet loaded by a coverage of zero, which is
zero for any two-state value but unknown in four states. The pixels are defined ones, so the blender now
takes the border colour for the inset pixel while the inset is off, as it takes the defaults of the other
planes (``runs/xstate_trace.rst``). On a copy whose ``pix_data`` register had lost its reset, every run
failed (``runs/xstate_fault.rst``).

Whole frame
-----------

``make whole-frame`` runs ``+test=frame``, which shows one whole 3840x2160 frame of the workload scene at the
grade's ``clk_core`` period. The workload's windows grow from its four active lines to all 2160 of the reset
vertical timing (2250 lines, sync at line 2168 for 10 lines). Main and graphics cover the whole active area,
and the inset keeps x 2560 and width 960 and runs from line 1 to the last line. Crops, colours, styles,
conversion, ``H_TIMING`` (2200 pair clocks, 1920 active) and clk_pix at 3.367 ns are the workload's. The
inset stride is 2,592 bytes instead of the workload's 2,560. From ``crop_x`` 12 a 960-pixel line fetches 81
beats, one more than 2,560 bytes hold, so each line's last beat would be the next row's first, which the
model does not follow. The run takes the first frame that the bench must see whole (frame 5, after the
start-up frame, the frame in which the tracker locks and the frame in restart mode) and checks every pair of
it against the model and its status packet.

The check fails unless all 8,294,400 pixels were checked and none differs, the status packet counts
8,294,400 pixels issued, and the frame's active cycles, by the definition of the bench figure, are at most
8,300,000.

======== ============= ======== ========== =============== =============== ========
grade    ``clk_core``  pixels   differing  status pixels   active cycles   run time
======== ============= ======== ========== =============== =============== ========
1.0 GHz  1.000 ns      8294400  0          8294400         8298720         66 s
1.2 GHz  0.833 ns      8294400  0          8294400         8298720         81 s
======== ============= ======== ========== =============== =============== ========

The figures are those of ``make whole-frame`` and ``make whole-frame GRADE=1200`` at commit 1fa02af
(``runs/whole_frame_speed.rst``). The run simulates 66.2 ms in all, four frames of 16.7 ms. With bit 21 of
the frame pixel counter held at 0 in a copy of the RTL, the check fails with the status packet counting
2,002,944 pixels (``runs/whole_frame.rst``, and ``runs/whole_frame_speed.rst`` for both grades at commit
1fa02af).

The design's 44 clock gates run on the bench's models of their two cells, ``ICGx1_ASAP7_75t_R`` and
``ICGx4_ASAP7_75t_R`` (``bench/clock_gate_cells.v``), and not on the kit's. Each has the cell's function: a
latch that is transparent while ``CLK`` is low, and ``GCLK`` equal to ``CLK`` and the latched ``ENA`` or
``SE``. The kit's models build the latch from a primitive table and carry timing checks, and either holds
the simulator's two-state run at its slow pace. With them the run took 4,760 s and 4,975 s in release 2.0,
and printed the same lines as it does now. To run the kit's models, give ``WHOLE_FRAME_CELLS`` the kit's
folder of cell models and a ``WHOLE_FRAME_SECONDS`` of about 7,200, because the run fails after 900 s by
default.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade (level ``echizen_pip_1200``) uses the same RTL, bench files and twelve runs. The sign-off
command adds ``+period_ns=0.833333`` to every run, and the bench keeps that period for ``clk_core`` at
bring-up, where it used to set its own 1.0 ns. The bench keeps time to 1 ps, so each half period rounds to
0.417 ns and the clock runs at 0.834 ns, within the command's 1%. ``clk_fab`` and ``clk_pix`` are as in the
1.0 GHz grade:

============= ============ =========== ===================== ==============================
run           ``clk_core`` ``clk_fab`` ``clk_pix``, final    ``clk_pix`` cycles at 0.8333 ns
============= ============ =========== ===================== ==============================
workload      0.834 ns     1.25 ns     3.367 ns              4.04
fastpix       0.834 ns     1.25 ns     1.6 ns                1.92
decoders      0.834 ns     1.25 ns     2.0 ns                2.40
seek          0.834 ns     1.25 ns     2.0 ns                2.40
cfgsweep      0.834 ns     1.25 ns     2.0 ns                2.40
axi           0.834 ns     1.25 ns     2.0 ns                2.40
stall         0.834 ns     1.25 ns     3.367 ns              4.04
chroma        0.834 ns     1.25 ns     8.0 ns                9.60
decreset      0.834 ns     1.25 ns     2.0 ns                2.40
resets        0.834 ns     1.25 ns     2.0 ns                2.40
minreset      0.834 ns     1.25 ns     2.0 ns                2.40
coresweep     0.834 ns     1.25 ns     2.0 ns                2.40
============= ============ =========== ===================== ==============================

The grade's bench check passes its item ``clock/clk_core``. The own check ``bench-period`` and its harness,
which held the period inside the bench while the bench set it back, are gone, since the sign-off command
now judges the item. The workload prints ``FIGURE frame_cycles 8298720``, as at 1.0 ns. The grade's power
and IR drop now come from the workload's activity at 0.834 ns.

Release 1.3 bench
-----------------

The ECO build of release 1.3 ran a patched copy of the bench and model, which commit ee9a173 still
applies in ``build/eco/src``. Release 2.0 takes those patches into ``tb/`` and ``model/`` exactly as they
were, and the bench in the tree is now the one that judges both grades. It keeps the twelve runs and their
names. What the patches added:

- Every run checks the three error counts of each status packet against the beats that its memory returned
  with SLVERR or DECERR, counted by the packet in which the interface places them. Where the memory returns
  only OKAY, every count must be zero.
- The bench finds the fabric side's event cycle from the ports, as *ECHIZEN-PIP interface*, Read errors,
  describes. Where a ``clk_fab`` edge lies within its crossing margin of the ``clk_pix`` edge, it accepts
  either packet for a beat in the cycle that the crossing leaves open, and still checks that the counts of
  the two packets add up.
- ``axi`` returns every seventh main, fifth inset and third graphics beat with an error, and EXOKAY beats,
  which must not count, then error beats at the vsync event. It holds a main beat back and lets it in at the ``clk_fab`` edge before the event's
  cycle, in that cycle, and in the two after it, each until one lands clear of the crossing. It holds the
  status stream over a vsync event, so that one packet is skipped and its error beats add into the next,
  and then returns every beat with an error while five packets are skipped, so that the counts saturate
  at 255.
- ``resets`` asserts ``rst_fab_n``, ``rst_core_n`` and ``rst_pix_n`` each alone with error beats before
  and after, and lets an error beat in at the first ``clk_fab`` edge at which the bus accepts one after
  each reset.
- ``cfgsweep`` checks the outcome of each ``tlast`` against the event cycle found at the ports, and fails
  unless some step puts its ``tlast`` in that cycle.
- The model reads pixels by byte address, so a cropped line that runs past its source row shows the next
  row's first bytes. ``workload`` shows 12 of 16 lines, with the inset window at (2560, 1, 960, 11), and
  fails unless it checks inset video pixels. It checks 5,712 of them, and its frame-cycle figure stays
  8,298,720 (46,104 active cycles for 12 lines). The whole-frame run uses the workload's stride of 2,560
  bytes.
- Each clock's period is cut into halves of whole ps that never add up to more than the period given. At
  0.833333 ns ``clk_core`` runs at 0.833 ns, in halves of 417 and 416 ps, and ``clk_pix`` runs at 3.367 ns
  where it ran at 3.368.

The first version of the patched bench failed ``axi`` at both grades with ``status frame 29 (0 skipped)
counts 17 main error beats, expected 16``. The RTL took the counts one cycle after the event cycle that the
interface gives, and now takes them at ``apply`` (commit ee9a173). With that RTL all twelve runs pass at both
grades in the sign-off bench check and in four states.

Mutants written by hand into the new logic were run against the bench before that change, on the RTL that
took the counts at ``frame_start``. Of 18, 17 were caught, each by ``axi`` or ``resets``. Two that
survived a first version of the bench (the count restarting from zero instead of the held beat, and the
packet taking the count with the held beat added) were caught once ``axi`` placed beats at each edge around
the event. The survivor is ``error_beat`` without its reset. Release 1.3 took it as equivalent at the ports,
reasoning that ``m_axi_rready`` is low from the first cycle of a ``clk_fab`` reset. That is wrong, because
the synchronized reset falls two edges after the pin, and a beat accepted in between is flagged. Release 1.3 did not run the hand mutants again on the RTL that
takes the counts at ``apply``. The sign-off mutant check of each ECO level drew its own sample from the
final RTL (results below). Release 2.0 runs the hand mutants as the project's faults (Release 2.0, Faults of
the read-error logic), and there the survivor turned out not to be equivalent.

Results of the release 1.3 runs at commit ee9a173 (runs G to K of the README):

==============================  ==============================  ==============================
check                           1.0 GHz (``echizen_pip_eco``)   1.2 GHz (``echizen_pip_1200_eco``)
==============================  ==============================  ==============================
sign-off bench check            17 of 17 items, 12 of 12 runs   17 of 17 items, 12 of 12 runs,
                                                                ``clk_core`` at 0.833 ns
                                                                ``clk_core`` at 0.833 ns
coverage                        99.3% lines (1,457 of 1,467),   99.3% lines, 98.8% branches
                                98.8% branches (586 of 593)
mutants                         93.3% (28 of 30), control 90%   93.3% (28 of 30), control 90%
                                (18 of 20)                      (18 of 20)                      (18 of 20)
gate-level runs                 24 of 24 items                  24 of 24 items
four-state runs                 12 of 12                        12 of 12
whole frame                     8,294,400 pixels, 0 differ,     8,294,400 pixels, 0 differ,
                                8,298,720 cycles, 1,815 s       8,298,720 cycles, 1,782 s
==============================  ==============================  ==============================

The sign-off mutant check drew no mutant in the new logic in either grade, and its four survivors are
those of release 1.2. Nothing in ``status.sv`` or ``axi_read.sv`` is left uncovered.

Release 2.0
-----------

Release 2.0 gates the clocks of the register files and of some idle registers (*ECHIZEN-PIP specification*,
Clock gating and power). A gated register file sees exactly the edges at which its enable is high, and its
model samples ``ren`` and ``wen`` only at those edges and keeps ``rdata`` while the read port is idle, so
the pixels do not change. The equivalence check compares the netlist with the gated RTL, so it cannot show
that the gating itself is transparent. The bench and the sign-off gate-level runs show it: all twelve runs
pass on the gated RTL and on the netlist at both grades (results below), as they passed on release 1.3.

Load-enable rates
~~~~~~~~~~~~~~~~~

``make gate-rates`` runs the workload with ``bench/echizen_pip_gate_monitor.sv`` as a second top, which
counts for each gate, and for each register group left ungated, the clock edges at which its load enable is
high. ``runs/gate_rates.rst`` holds the rates of both grades and the run in which a gate's enable tied high
read 100%. The specification's choice of gated groups rests on them.

Faults of the read-error logic
------------------------------

The read error counts have eighteen faults of their own. Each is a patch in ``signoff/faults`` that changes
``axi_read`` or ``status`` as the RTL now stands, with the counts taken through ``error_capture`` at
``frame_apply`` and ``packet_errors`` loaded through ``u_errors_gate``. The faults check of the sign-off
command applies each patch to a copy of the project, runs the bench there and passes only if the bench run
named in ``signoff/echizen_pip.faults.toml`` goes from pass to fail. The configuration of every level
includes that file, which also holds the ten faults of the discarded-packet flag (Release 2.4). To run the
faults of one grade::

    signoff run signoff/echizen_pip.toml --only faults -j 3 --out build/so_faults_1000

All eighteen are caught by the bench at both grades, and the same runs failed at each.

=============== ============================================================= ========= ======================
fault           change                                                        run named other runs that fail
=============== ============================================================= ========= ======================
``sat254``      the counts saturate at 254                                    axi
``wrap``        the counts wrap past 255 instead of saturating                axi
``wrap128``     the counts wrap to 0 at 128                                   axi
``skipclears``  the count restarts at every ``frame_apply``, so the beats of  axi
                a skipped packet are lost
``restartzero`` the count restarts at 0, so the beat in ``error_beat`` at     axi
                the capture is lost
``captureskip`` ``u_errors_gate`` is enabled by ``frame_apply`` alone, so     axi
                ``packet_errors`` also loads while a packet waits or is sent
``captotal``    ``packet_errors`` takes ``error_total``, so the beat in       axi
                ``error_beat`` at the capture counts in two packets
``noreset``     ``error_count`` keeps its value in reset                      resets    minreset
``planebeat``   every plane counts the main plane's error beats               axi       resets
``main_bit0``   bit 40 of status beat 1 is sent as 0                          axi
``inset_bit6``  bit 46 of status beat 2 is sent as 1                          workload  the other eleven
``gfx_bit7``    bit 47 of status beat 3 is sent as 0                          axi
``gfx_off``     graphics beats are never flagged                              axi       resets
``resp0``       the flag is taken from ``rresp[0]``                           axi       resets
``resp_any``    the flag is taken from either ``rresp`` bit, so EXOKAY counts axi       resets
``nodrop``      beats dropped by a frame restart are not flagged              resets
``beatlate``    ``rresp[1]`` and the accepted beat are registered before the  axi
                flag, which then reaches the count one cycle late
``beatnoreset`` ``error_beat`` keeps its value in reset, so a beat flagged at  resets
                the edge at which the reset asserts counts after it
=============== ============================================================= ========= ======================

These results come from ``signoff run signoff/echizen_pip.toml --only faults -j 3 --out
build/so_faults_1000`` and ``signoff run signoff/echizen_pip_1200.toml --only faults -j 3 --out
build/so_faults_1200``, each pinned to three cores, on the tree of commit 8d4cdbb, before ``beatnoreset`` was added. The 1.0 GHz run took
904 s and the 1.2 GHz run 1,034 s, for the clean bench and the seventeen patched copies. The clean bench
passed all twelve runs in both. The row of ``beatnoreset`` comes from the faults checks at commit 84fdbbb
(Results, below), in which the other seventeen failed the same runs as here.


The fault ``beatnoreset`` removes the reset of ``error_beat`` in ``axi_read``. An earlier reading took it
as equivalent, because ``error_count`` is held at zero through the same reset, but it is not. ``fab_rst_n``
falls at the second ``clk_fab`` edge at which ``rst_fab_n`` is low, and ``axi_read`` still loads
``error_beat`` from the beat accepted at that edge. Without its reset the flop holds that flag for as long as
the reset lasts, and at the first edge after ``fab_rst_n`` rises ``error_count`` adds it. The first packet
after the reset then counts a beat that *ECHIZEN-PIP interface*, Read errors, says is never reported, and
after power-up the flop can keep the value that it started with.

``resets`` catches it. Before its ``rst_fab_n`` alone, the bench arms its memory, which raises ``rvalid`` at
the first edge with ``rst_fab_n`` low, with the oldest owed beat (a main beat when none is owed) and SLVERR
or DECERR, and holds it to the second edge. There ``m_axi_rready`` is still high and the block accepts the
beat. A beat accepted in reset never enters the scoreboard, so the first packet after the reset must count
none of it. The run also fails if the beat was not accepted at that edge, or if that packet's counts were
not checked. Only the second edge shows the fault, because a flag loaded at the first is replaced at the
second, and at the third the flop is already held in reset. Until commit 84fdbbb the memory lowered
``rvalid`` at the first edge of every fabric reset, so no bench run failed on the fault. Now ``resets`` fails
on it at both grades with ``status frame 1 (0 skipped) counts 1 main error beats, expected 0``, and the other eleven runs
pass (``runs/bench_reset_edge.rst``).

``make read-error-reset`` stays an own check, in ``make signoff`` and in CI. It runs ``axi_read`` and
``status`` from the RTL in four states (``bench/read_error_reset_tb.sv``), driving the synchronized reset
as ``reset_sync`` does, through a power-up reset, one counted error beat and a reset that follows an error
beat in its last cycle, and checks the main count of each packet: 0, 1 and 0. It passes on the RTL. On a
copy with the fault it failed with 2 of 3 packets wrong (1 beat after the reset, and an unknown count after
power-up). It is the only check of the flag's value after power-up.

Results
~~~~~~~

Results of the release 2.0 runs at commit 33113ec (runs N to Q of the README):

==============================  ==============================  ==============================
check                           1.0 GHz (``echizen_pip``)       1.2 GHz (``echizen_pip_1200``)
==============================  ==============================  ==============================
sign-off bench check            17 of 17 items, 12 of 12 runs   17 of 17 items, 12 of 12 runs,
                                                                ``clk_core`` at 0.833 ns
coverage                        99.3% lines (1,456 of 1,466),   99.3% lines, 98.8% branches
                                98.8% branches (573 of 580)
mutants                         93.3% (28 of 30), control 90%   93.3% (28 of 30), control 90%
                                (18 of 20)                      (18 of 20)
faults                          18 of 18                        18 of 18
gate-level runs                 24 of 24 items                  24 of 24 items
four-state runs                 12 of 12                        12 of 12
read-error reset run            3 of 3 packets                  3 of 3 packets
whole frame                     8,294,400 pixels, 0 differ,     8,294,400 pixels, 0 differ,
                                8,298,720 cycles, 4,760 s       8,298,720 cycles, 4,975 s
==============================  ==============================  ==============================

The sign-off mutant check's four survivors are those of release 1.2 and 1.3. The whole-frame run took
more than twice as long as in release 1.3 (1,815 s at 1.0 GHz and 1,782 s at 1.2 GHz), close to its 5,400 s
default limit, so the 1.2 GHz run was given 10,800 s. The kit's models of the clock-gate cells were the
cause. On the bench's models the run takes 66 s and 81 s (``runs/whole_frame_speed.rst``).

After the reset-edge case went into ``resets`` (commit 84fdbbb), the bench, coverage, mutants and faults checks
ran again at each grade, pinned to three cores::

    signoff run signoff/echizen_pip.toml --only bench,coverage,mutants,faults -j 3 --out /var/cache/echizen_pip/bench_so_1000
    signoff run signoff/echizen_pip_1200.toml --only bench,coverage,mutants,faults -j 3 --out /var/cache/echizen_pip/bench_so_1200

==============================  ==============================  ==============================
check                           1.0 GHz (``bench_so_1000``)     1.2 GHz (``bench_so_1200``)
==============================  ==============================  ==============================
sign-off bench check            17 of 17 items, 12 of 12 runs   17 of 17 items, 12 of 12 runs,
                                                                ``clk_core`` at 0.833 ns
coverage                        99.3% lines (1,456 of 1,466),   99.3% lines (1,456 of 1,466),
                                98.8% branches (573 of 580)     98.8% branches (573 of 580)
mutants                         93.3% (28 of 30), control 90%   93.3% (28 of 30), control 90%
                                (18 of 20)                      (18 of 20)
faults                          18 of 18, all by the bench      18 of 18, all by the bench
four-state runs                 12 of 12                        12 of 12
==============================  ==============================  ==============================

No figure got worse. The mutant draw, its verdicts and the four survivors are those of runs N and P, and
the bench's ``rtl_simulation_s`` was 25.4 s at 1.0 GHz and 28.9 s at 1.2 GHz, within the command's 40 s. The
four-state runs are ``make bench-xstate`` at each grade on the same tree, with no unknown sample.

Release 2.1
-----------

Release 2.1 changes no RTL. It adds the reset-edge case to ``resets`` and runs the whole frame on the
bench's own models of the clock-gate cells (both above), and its layouts carry spare cells, whose inputs
are tied and outputs open, so the gate-level runs and equivalence see them as cells that drive nothing.
Results of the release 2.1 runs at commit 74b4a34 (runs T to W of the README):

==============================  ==============================  ==============================
check                           1.0 GHz (``echizen_pip``)       1.2 GHz (``echizen_pip_1200``)
==============================  ==============================  ==============================
sign-off bench check            17 of 17 items, 12 of 12 runs,  17 of 17 items, 12 of 12 runs,
                                37.9 s of simulation            ``clk_core`` at 0.833 ns, 35.6 s
coverage                        99.3% lines (1,456 of 1,466),   99.3% lines, 98.8% branches
                                98.8% branches (573 of 580)
mutants                         93.3% (28 of 30), control 90%   93.3% (28 of 30), control 90%
                                (18 of 20)                      (18 of 20)
faults                          18 of 18, all by the bench      18 of 18, all by the bench
gate-level runs                 24 of 24 items                  24 of 24 items
four-state runs                 12 of 12                        12 of 12
read-error reset run            3 of 3 packets                  3 of 3 packets
whole frame                     8,294,400 pixels, 0 differ,     8,294,400 pixels, 0 differ,
                                8,298,720 cycles, 96 s          8,298,720 cycles, 73 s
==============================  ==============================  ==============================

The four mutant survivors are those of releases 1.2 to 2.0. The fault ``beatnoreset`` is caught by
``+test=resets`` in both grades: ``BENCH FAIL`` in the faults check of runs T and V.

Release 2.2
-----------

Release 2.2 added the discarded-packet flag as a metal-only fix. Its RTL, model and bench changes were
patches in ``eco/`` on release 2.1's sources, which make applied to a copy in
``build/metal_eco/src``, and the ECO levels ``echizen_pip_metal_eco`` and
``echizen_pip_1200_metal_eco`` ran the bench, coverage, mutants, gate-level runs and faults on that
copy. From release 2.4 the patches are applied to ``rtl/``, ``tb/``, ``model/`` and ``bench/``, so the
checks described next are those of every level's bench. The model parses the configuration stream and
names the beat that ends each discard, and every run checks bit 34 of every status packet by the error
beats' event-cycle rule. ``cfgsweep`` drives each kind of discard, a discard in the event's own cycle
and in the next, one that spans events, a whole packet right behind a discard, packets above ``0x1b``
and a skipped packet with the flag pending, and ``resets`` a discard before each reset.
``runs/metal_eco_bench.rst`` gives the cases, the ten faults of the flag and the run that catches each. Results of the release 2.2 runs at
commit 6da3fc9 (``runs/release_2_2.rst``):

==============================  ==============================  ==============================
check                           1.0 GHz (Z1, Z3)                1.2 GHz (Z2, Z4)
==============================  ==============================  ==============================
sign-off bench check            17 of 17 items, 12 of 12 runs   17 of 17 items, 12 of 12 runs,
                                                                ``clk_core`` at 0.833 ns
coverage                        99.46% lines (1,468 of 1,476),  99.46% lines, 99.14% branches
                                99.14% branches (578 of 583)
mutants                         93.3% (28 of 30), control 90%   93.3% (28 of 30), control 90%
faults of the flag              10 of 10, all by the bench      10 of 10, all by the bench
gate-level runs                 24 of 24 items                  24 of 24 items
four-state runs                 12 of 12                        12 of 12
whole frame                     8,294,400 pixels, 0 differ,     8,294,400 pixels, 0 differ,
                                8,298,720 cycles, 94 s          8,298,720 cycles, 117 s
==============================  ==============================  ==============================

The mutant draw holds no mutant of the new logic, which is why the ten faults were written. The four
survivors are those of release 2.1. Not checked: a packet cut by ``rst_fab_n``, whose remaining
beats the parser takes as a new packet; a discard whose ``tlast`` meets the clock crossing within
1 ps, which the sweep never met; and discards that span more than two vsync events or packets
skipped more than once in a row. The read-error reset run was no check of the ECO levels, because it
tested release 2.1's RTL files alone.

Release 2.3
-----------

Release 2.3 adds the compact derivative ``echizen_pip_compact``, release 2.2's function at 1.0 GHz in a
smaller outline. In that release it ran the bench, coverage, mutants, gate-level runs, the four-state
runs and the whole frame on the same patched copy as the ECO levels (``build/metal_eco/src``), and the
read-error reset run on that copy's ``axi_read`` and ``status`` with its bench patched by
``eco/bench_read_error_reset.patch``, which ties ``status``'s new ``cfg_discard`` input low. From
release 2.4 it reads the sources and the level's faults file, as the grades do (Release 2.4).

Release 2.3's faults file of the derivative, ``signoff/echizen_pip_compact.faults.toml``, held all
28 faults: the flag's ten, and the 18 of the released level retargeted to the patched copy (``make
compact-faults``, which wrote ``signoff/faults/compact/``). ``captotal`` needed one line of fuzz, since
the flag's new lines follow its hunk, and the others applied with line offsets alone. Each retargeted
patch failed the run that the released fault names: 28 of 28 in run C3 (``signoff run --only
faults``, 2,003 s), and in the sign-off runs of release 2.3.

Results of release 2.3's runs at commit 4843382 (``runs/release_2_3.rst``):

==============================  ==================================================
check                           compact derivative (R1, R2)
==============================  ==================================================
sign-off bench check            17 of 17 items, 12 of 12 runs at 1.0 ns
coverage                        99.46% lines (1,468 of 1,476), 99.14% branches
                                (578 of 583)
mutants                         93.3% (28 of 30), control 90% (18 of 20)
faults                          28 of 28: the flag's 10 and the released 18,
                                retargeted, each caught by its named bench run
gate-level runs                 24 of 24 items, on the derivative's synthesized
                                and final netlists
four-state runs                 12 of 12
read-error reset run            3 of 3 packets, on the patched copy
whole frame                     8,294,400 pixels, 0 differ, 8,298,720 cycles
==============================  ==================================================

The mutant draw and its four survivors are those of the ECO levels. The derivative added no
function, so the bench and its unchecked cases were release 2.2's.

Release 2.4
-----------

Release 2.4 mends the fetch FIFOs, the buffer table, the window unit and the settings copies
(*ECHIZEN-PIP specification*, Frame marks, Buffer table, Pixel pipeline and Settings copies), and
builds every level, ``echizen_pip``, ``echizen_pip_1200`` and ``echizen_pip_compact``, from the
sources with the discarded-packet flag. The bench gains four fault phases, one for each mend. The
design check allows twelve bench runs and the bench has twelve, so each phase runs at the end of an
existing run, and ``design.json`` and ``designs/*.json`` keep their plusargs. Each phase programs its
own registers from a locked display and checks at the ports against the model, as the rest of the
bench does.

.. list-table::
   :header-rows: 1
   :widths: 12 10 44 34

   * - phase
     - host run
     - drives
     - checks
   * - ``modechange``
     - ``decoders``
     - Graphics alone, ``H_TIMING`` 40/20/24+4, ``V_TIMING`` 16/8/10+2, ``LINE_LEAD`` 16, a 40x8
       window of stride 256. ``V_TIMING`` changes to 16/8/12+2 (no active line before the next event),
       back to 16/8/10+2, and to 24/16/19+2 with a 40x16 window, each with a new ``GFX_BASE``. Another
       base follows between that event and the next, then a new base every frame.
     - Every frame after the transition shows its own buffer pixel for pixel (*ECHIZEN-PIP interface*,
       Configuration stream and Compositing).
   * - ``pushedge``
     - ``seek``
     - Main alone in a 48x6 window, ``FRAME_DUR0`` 1. ``push_req`` is stepped by 250 ps across the
       event's ``clk_pix`` edge, 30 steps with a flush of table 0 at that event and 20 without.
     - A push whose ``push_ack`` rises at or after the ``clk_fab`` edge that ends the event's cycle stays
       through the flush, is not due at that event and shows from the next. One before that edge is
       flushed or due. The sweep must put ``push_ack`` on each of edges 2 to 5 (*ECHIZEN-PIP
       interface*, Buffer selection and Where requests meet).
   * - ``oddwin``
     - ``chroma``
     - The inset alone, ``INSET_CROP`` 4,1, ``INSET_WIN`` 10,1,30x4, stride 1024, alpha 153, border 1,
       radius 2, aa_scale 20000. Then ``win_x`` 11, then ``win_w`` 31, then both with ``crop_x`` 5.
     - Every pixel is that of the even values (*ECHIZEN-PIP interface*, Frame fetch).
   * - ``restartcfg``
     - ``resets``
     - Graphics alone at ``H_TIMING`` 70/40/42+7, ``V_TIMING`` 14/8/10+1. ``rst_core_n`` is held for
       10 us from 300 ns before a vsync event, and again from 200 ns after one. 500 ns into each reset,
       ``FILL_COLOR``, ``H_TIMING`` and the graphics window change. Then ``rst_fab_n`` alone is held for
       80 ``clk_fab`` cycles from pair clock 20 of active line 2, three times, the last two a frame apart.
     - From the first active line after the event at which the settings apply, every line has the new
       totals and, while the reset lasts, every active pixel the new fill colour. After ``rst_fab_n``,
       ``pix_de``, ``pix_hsync`` and ``pix_vsync`` follow the 70x14 timing at every pair clock to the
       end of the frame's eight active lines, and the reset totals (2200 pair clocks, 1920 active) begin
       only from a blanking line (*ECHIZEN-PIP interface*, Configuration stream and Frame restart).
   * - core-reset bursts (a rule, not a phase)
     - every run
     - Nothing of its own. It watches each ``rst_core_n`` that the runs assert, 42 of them in
       ``coresweep``.
     - No new AR from the 17th ``clk_fab`` cycle of a ``rst_core_n`` to its end (*ECHIZEN-PIP
       interface*, Frame restart).

Three rules of the bench changed with the phases. The tracker skips the ``pix_vsync`` pulse of an event
at which a locked timing changes (Display tracker). A push acknowledged near an event is placed by the
``clk_fab`` edge of its ``push_ack`` (Display tracker). A reset longer than a frame keeps its frames in
restart mode and its restart window open.

The bench check (``signoff run --only bench``) on the RTL of commit e9a149a, before the mends, failed
the four host runs and passed the other eight:

::

   fail run/test=decoders
     BENCH ERROR pair 0 line 0 of frame 34 is 9014f5ced939a54, expected 46ebc6e23f7956e
   fail run/test=seek
     BENCH ERROR pushedge: push_ack at clk_fab edge 3, in or after the event's cycle, yet the block released the entry at the event
   fail run/test=chroma
     BENCH ERROR pair 5 line 1 of frame 30 is 6f0689618213e25, expected 71c8398da71aa4c
   fail run/test=resets
     BENCH ERROR restartcfg: pixels ff40100ffd00403 in the reset, expected the new fill colour 00300801
     BENCH ERROR restartcfg: an active line of 40 pairs, expected 30

With the mended RTL of commit 10ce709 all twelve runs passed, on the base sources and on the patched
copy with the flag. The four host runs and the four phases alone also passed with other seeds (2 to 5
and 1 to 3). The four host runs took 2.8, 11.2, 4.5 and 3.5 s of simulation time, against 2.0, 1.7,
2.4 and 2.0 s without the phases, and all twelve 69 s against 46 s. On the sources of commit 3209e8f,
which carry the flag, the bench check passed its twelve runs (17 of 17 items).

The faults file ``signoff/echizen_pip.faults.toml`` holds 36 faults, and the configuration of every
level includes it: the eighteen of the read error counts (Faults of the read-error logic), the
flag's ten (``runs/metal_eco_bench.rst``), ``core_reset_ignored`` for a mutant survivor (below), three
that undo the mends of Fetch ahead and core-reset figures, and four that each undo one mend of
release 2.4. Each applies to the sources with no offset or fuzz (``patch --dry-run -F 0``):

================  ==========================================================  ==========
fault             planted change                                              fails run
================  ==========================================================  ==========
``mark_ignored``  a frame's first line keeps the read pointer where the last  ``decoders``
                  frame left it
``entry_fresh``   the table leaves out only the entries written in the two    ``seek``
                  cycles before ``frame_start``
``window_bit0``   the window unit takes bit 0 of the inset's ``win_x``        ``chroma``
``copy_anytime``  the display loads a settings copy as soon as its toggle     ``resets``
                  arrives
================  ==========================================================  ==========

Each of the four failed its run in a bench check of a copy of the sources with the fault planted
(runs P1 to P4 of ``runs/release_2_4.rst``). ``copy_anytime`` first passed every run, and the
``restartcfg`` check of a reload after ``rst_fab_n`` alone was added for it (run P5). Run L3's
sign-off runs judged the first 28 faults, and run L4's judged all 32 and caught each at every level.
Release run R1 judged the 33 of commit 12b4593 and caught each.

In run L3 the mutant checks of both grades caught 27 of 30 mutants over all modules (90%, three
others proved equivalent) and 17 of 20 in control logic (85%), within the bars of 85% and 70%. Four
of the six survivors are the four above (the Cb sum's bit 3, ``pending`` in ``pix_issue``, the core
copy's reset term and bit 21 of the pixel counter). Run L4's mutant checks, at all three levels,
left the same six. In release run R1, on the bench of commit 12b4593, the check caught 28 of 30
(93.3%) and 17 of 20, and the survivor in ``cfg_regs`` was caught. Two of the six are new:

========== ===================================================================================
module     surviving mutant and what answers it
========== ===================================================================================
fetch_fifo ``frame_mark`` stuck at 1 where ``mark_ptr`` loads, so ``mark_ptr`` follows the write
           pointer every cycle (``signoff/faults/mark_follows.patch``). No legal input shows it at
           the rated clocks, as explained below, so no check was added.
cfg_regs   ``!core_run_sync`` stuck at 0 in ``hold_cause``, so the fabric side fetches on through a
           ``rst_core_n`` alone until the display misses a frame-start mark. The core-reset burst
           rule fails ``coresweep`` with it (fault ``core_reset_ignored``).
========== ===================================================================================

The fetch FIFO's mutant is equivalent at the ports. The interface sets no read latency, and AXI lets a
beat come no sooner than the cycle after its AR handshake. From the mark, the engine's request, the AR,
the beat and the FIFO write take six ``clk_fab`` cycles to move the write pointer, and the faulty
``mark_ptr`` follows one cycle later, 8.75 ns after the mark. The core has taken ``mark_ptr`` by then, at
the third ``clk_core`` edge after the toggle. This was measured in a scratch run of ``chroma`` with probes
on the fetch FIFOs, in which one main beat was held over a vsync event and the memory then answered in
the cycle after each handshake. The write pointer moved 7.5 ns after the mark at the earliest, and the
core took the pointer at most 2.9 ns after it at 1.0 GHz and 2.5 ns at 1.2 GHz. The held beat makes that
run fail (fill colour in one line and its pixel count), and with the fault planted it printed the same
lines at both grades. With ``clk_core`` slowed to 5 ns the core took the pointer up to 12.9 ns after the
mark, and the planted fault then changed pixels of the next two frames.

With ``core_reset_ignored`` planted, the bench check failed two runs at both grades and passed the other
ten. In a scratch run of ``coresweep`` each of its 42 resets let a burst through. The lines at 1.0 GHz:

::

   fail run/test=coresweep
     BENCH ERROR new AR burst at 0084015ac0 (ARID 1) 27 clk_fab cycles into rst_core_n
   fail run/test=minreset,verilator+rand+reset+2
     BENCH ERROR new AR burst at 008c01dd00 (ARID 1) 41 clk_fab cycles into rst_core_n

On the clean sources the bench check passed its twelve runs at both grades (17 of 17 items). The rule
adds no simulated time, and at 1.0 GHz every run ended at the same simulated time as before it.


The ECO levels ``echizen_pip_metal_eco`` and ``echizen_pip_1200_metal_eco`` retire. ``eco/eco.mk``
and its patches stay in the tree outside the build, and their runs (``make metal-eco-bench``,
``make metal-eco-early``, ``make metal-eco-signoff`` and their ``-1200`` forms, on the patched copy
in ``build/metal_eco/src``) run from a checkout of commit e9a149a. Neither CI nor ``make signoff``
runs them. CI runs the bench, coverage and mutants of ``echizen_pip`` and of ``echizen_pip_1200``, at
``clk_core`` periods of 1.0 ns and 0.833 ns. The derivative's bench reads the same RTL, bench and
plusargs at 1.0 ns as the 1.0 GHz grade's and runs in its sign-off, not in CI.

The phases leave these cases unchecked:

- The changes that ``modechange`` follows frame by frame are of ``V_TIMING`` alone, with graphics
  alone. Frames within three events of each change may show ``FILL_COLOR`` and restart.
- ``pushedge`` pushes on decoder 0 only, one push an event. The fetch check is off during the sweep,
  because the model's event then comes 24 pair clocks after the port's. A ``push_ack`` within the
  crossing margin of the event's cycle may take either outcome.
- ``oddwin`` drives the window unit with the inset alone, at one border width and one radius.
- ``restartcfg`` changes no ``V_TIMING``, and after each ``rst_fab_n`` it checks three lines of the
  reset totals before ``rst_pix_n`` restarts the display. An early display copy shows at only one of the
  two phases of the copy handshake, which the ports do not show, so the check relies on the last two
  restarts, a frame apart, meeting different phases.
- The core-reset burst rule covers the reset itself, not the time from its end to the vsync event at
  which the frame resumes. On the clean RTL no run offers a burst in any cycle of a core reset, so the
  16 exempt cycles are never used.

Fetch ahead and core-reset figures
----------------------------------

Three faults of the RTL were mended after release 2.4. The frame after a frame without active lines
could not fetch ahead, because the read pointers skipped the unread beats of the frame before only at
the first line. A ``rst_core_n`` just before a vsync event could make that frame's packet carry the
figures of the frame before. With frames shorter than 5.1 us, a ``rst_core_n`` made status packets be
skipped while the sink took every beat at once. The bench gains two phases for these, and
``restartcfg`` no longer allows a skip. As with the phases of release 2.4, each runs at the end of an
existing run, so the twelve runs and their plusargs stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 12 10 44 34

   * - phase
     - host run
     - drives
     - checks
   * - ``blankframe``
     - ``decoders``
     - Graphics alone at ``H_TIMING`` 100/64/70+8, ``V_TIMING`` 16/8/10+2, ``LINE_LEAD`` 16, a 128x8
       window of stride 512 (16 beats a line, 128 a frame), with the memory's first beat 64 ``clk_fab``
       cycles after each AR. ``V_TIMING`` moves to 16/8/12+2 with a new ``GFX_BASE``, so the next frame
       ends before its first line and fills the graphics FIFO with beats it never issues. Another base
       applies at that frame's event and at every later one, then ``V_TIMING`` goes back. The same
       follows at 60/37/44+4, 18/12/13+1 and 18/12/15+1, a 74x12 window and a latency of 2 to 12
       cycles. Its bases sit at the last beat of a 256-byte block, so bursts split each line as 1, 8
       and 1 beats.
     - The frame after the frame without lines shows its own buffer pixel for pixel, and its packet
       has its base, 1,024 or 888 pixels and no underflow (*ECHIZEN-PIP interface*, Configuration
       stream). Every packet of both modes counts at most two active cycles a line above its pixels,
       1,040 for 1,024 and 912 for 888 (*ECHIZEN-PIP specification*, Throughput). The frame after each
       ``V_TIMING`` change and packets with the underflow or restart flag are left out.
   * - ``coreedge``
     - ``coresweep``
     - Graphics alone at ``V_TIMING`` 14/8/10+1, ``LINE_LEAD`` 24, a 56x8 window, with ``H_TIMING``
       72/32/40+4 and 72/28/40+4 in turn, sent a third of a frame after each ``pix_vsync`` pulse, so
       that the frames issue 512 and 448 pixels in turn. ``rst_core_n`` is held for 64 ``clk_core``
       cycles from 3.0 ns before to 0.75 ns after the ``clk_pix`` edge that begins pair clock 0 of line
       ``v_sync_start``, in steps of 250 ps three events apart. The sweep runs twice, one event apart,
       so that each step meets both values of the core's figures toggle.
     - Every packet carries its own frame's pixels, with at least as many active cycles, or 0 and 0,
       and never the figures of the frame before. Both outcomes must occur (*ECHIZEN-PIP interface*,
       Status stream). Packets with the underflow flag are counted and not judged.
   * - ``restartcfg``
     - ``resets``
     - As in release 2.4, with ``m_axis_stat_tready`` high throughout. The frames last 3.3 us alone
       and 1.96 us in ``resets``, at ``clk_pix`` 2.0 ns.
     - In and after each 10 us ``rst_core_n``, every vsync event brings a packet, with no skip counted
       in beat 0 and consecutive frame numbers (*ECHIZEN-PIP interface*, Status stream).

Because the width changes at every event, the tracker follows ``coreedge`` unlocked and places each
event from its ``pix_vsync`` pulse. The phase therefore frees the display timing and allows underflow,
and the pixels are checked only in the frames that the tracker verifies.

With the mends, the fabric keeps the figures of a frame that a ``rst_core_n`` cuts if it took them before
it saw the reset, a few ns after the event, and no longer at the packet's load about 25 ns on. Every
reset of the old ``coresweep`` range, cycles 18 to 38, then kept the figures, and the run failed its
rule that both outcomes occur. In a scratch sweep of cycles 0 to 38 the figures were lost up to cycle 2
or 3 and kept from cycle 3 or 4 on, at both grades, and both runs of a step agreed except once at the
crossing. The sweep now covers cycles 0 to 20, still 42 resets.

The bench check on the RTL of commit 0281286, before the mends, failed the three host runs and passed
the other nine:

::

   fail run/test=decoders
     BENCH ERROR pair 0 line 0 of frame 69 is ff40100ffd00403, expected 64a828b15713601 (fill colour in a frame that must be whole)
     BENCH ERROR blankframe: status frame 69 after the frame without active lines has base 017400bba0, 0 pixels in 37 active cycles and underflow 1, expected base 017400bba0, 1024 pixels and no underflow
     BENCH ERROR blankframe: status frame 91 counts 920 active cycles for 888 pixels in 12 lines, expected 888 to 912
   fail run/test=resets
     BENCH ERROR status frame 26 reports 2 skipped packets while the bench always took them
     BENCH ERROR restartcfg: 5 status packets skipped in and after the 10 us rst_core_n, with m_axis_stat_tready high throughout
   fail run/test=coresweep
     BENCH ERROR coreedge: status frame 158 reports 512 pixels in 528 active cycles, the figures of the frame before, expected 448 pixels or neither figure

With the mends of commits 492a0f1 and ea8c4c0 all twelve runs passed at both grades (17 of 17 items),
and ``blankframe``, ``coreedge`` and ``restartcfg`` alone passed at both grades. The host runs took these
simulated times and wall times, against the runs before the phases:

============ ============== ============== ==================== ====================
run          before         with phases    wall, 1.0 GHz        wall, 1.2 GHz
============ ============== ============== ==================== ====================
decoders     156 us         265 us         4.0 s                5.8 s
coresweep    307 us         533 us         6.5 s                10.1 s
resets       316 us         316 us         3.7 s                6.4 s
============ ============== ============== ==================== ====================

The twelve runs took 67 s together at 1.0 GHz, against 70 s before, and 85 s at 1.2 GHz. In the
mended runs, the frame after the frame without lines issued 1,024 pixels in 1,040 active cycles and 888
in 912, ``coreedge`` saw 37 packets with their own figures and 64 with neither, and each ``restartcfg``
reset gave a packet at every event with no skip.

=========================  ========================================================  =============
fault                      planted change                                            fails run
=========================  ========================================================  =============
``skip_at_first_line``     the read pointers skip to the frame's marks only at its   ``decoders``
                           first line
``figures_kept_in_reset``  the fabric takes the toggle that ``rst_core_n`` returns   ``coresweep``
                           to 0 as new figures, and with them the snapshot of the
                           frame before, which the reset keeps
``core_wait_full``         a packet waits the whole 4,096 ``clk_fab`` cycles for     ``resets``
                           the figures of a core in reset
=========================  ========================================================  =============

Each failed its run at both grades in a scratch bench of a copy of the sources with the fault planted.
Release 2.5's second mend made the reset clear the snapshot and the fabric ignore its toggle during
the reset. Either alone keeps the figures of the frame before out of the packets. With the fabric half
alone undone, in a scratch run at both grades, every ``coresweep`` reset lost the figures and the run
failed its rule that both outcomes occur. The cleared snapshot could change while the fabric took it,
so release 2.6 keeps the fabric half alone: the snapshot changes only at an event, and the core sends
its toggle two cycles later, so that a reset in those cycles still clears the frame's figures.
``figures_kept_in_reset`` now undoes the fabric half (runs N3, N4 and S3 in ``runs/release_2_6.rst``).

The mends moved the lines under two older faults, ``mark_ignored`` and ``core_reset_ignored``, so that
run L5's faults check could not apply them (34 of 36 applied). Commit bee6e3e plants both on the current
lines, and in run P2, the bench check of a copy of the sources with each planted, ``mark_ignored`` failed
``decoders`` and ``core_reset_ignored`` failed ``coresweep`` and ``minreset`` at 1.0 GHz.

Run L6's mutant checks of both grades caught 27 of 30 mutants (90%, three others proved equivalent) and
16 of 20 in control logic (80%). The survivors are the four of release 2.4 (the Cb sum's bit 3,
``pending`` in ``pix_issue``, the core copy's reset term and bit 21 of the pixel counter), the
equivalent ``mark_ptr`` mutant, one of release 2.5 and one of release 2.6. Release 2.5's is the state constant in the case item that advances
``wait_count`` in ``status``, which makes the counter run in ``SEND`` in place of ``WAIT_CORE``. The
count only ends the wait for figures that never come, and with ``core_cut`` no legal input leaves a
packet waiting for them. The figures then come from a running core or are taken as 0 and 0 at once.
A vsync event that a ``rst_pix_n`` cuts is dropped by the fabric and the core alike, because the display
side's reset flag changes a clk_pix cycle (3.4 ns) ahead of its toggle, more than a cycle of either
receiving clock, so neither synchronizer sees the toggle first. No check was added for it.

Release 2.6's survivor inverts ``core_arrived`` as the load enable of ``status``'s copy of the figures,
which then follows the core's snapshot in every cycle but an arrival. In release 2.5 the reset cleared
the snapshot and the copy took 0 and 0, which the bench caught. The snapshot now changes only at an
event, two clk_core cycles before its toggle, so the copy differs only in the few ns from that load to
the toggle's arrival, within about 10 ns after the next event. A packet takes the copy once its figures have arrived and
its selection is done, within 63 clk_fab cycles of its own event at a table depth of 12, so only a
frame shorter than about 90 ns could put that take inside the window. That reasoning is the only
support: no run shows a difference, the smallest legal frames were not tried, and no check was added.

These cases are left unchecked:

- With the mends, every frame that a ``coreedge`` step cuts reports 0 and 0, so its own-figures outcome
  comes from the uncut frames, and the moment the fabric takes the figures is crossed by ``coresweep``
  alone. ``figures_kept_in_reset`` fails ``coreedge`` at one step of the 32 at each grade.
- That a step gives the same outcome at both counts of events. Each ``coresweep`` reset returns the
  figures' toggle to 0 and its steps are a fixed count of events apart, so every step meets the same
  toggle value, and its two runs of a step accept either outcome. ``coresweep`` also passes on the RTL of
  commit 0281286, where the two runs of each step split between the outcomes. The old fault is caught
  by ``coreedge`` alone.
- Every ``coresweep`` frame issues 1,024 pixels in 1,040 active cycles, so the figures of an earlier frame
  would pass there as the frame's own. ``coreedge`` alternates the widths for that reason.
- The times of *ECHIZEN-PIP interface*, Status stream (0 and 0 from a ``rst_core_n`` that begins up to 2 ns
  after the event's clk_pix edge, own figures from 6 ns on) come from scratch runs of ``coreedge`` widened
  to 250 ps steps from 3 ns before to 15 ns after that edge, at both grades and three sets of starting
  clock phases (run S3 of ``runs/release_2_6.rst``). The bench checks neither bound.
- A ``rst_pix_n`` near the event. In the scratch sweep one that began 2 to 3 ns before the edge stopped
  the event, which the bench's model still counts, and the board then reported a restart flag without a
  restart. The board
  judges the figures of a cut frame after ``rst_core_n`` alone.
- ``blankframe`` changes only ``V_TIMING``, with graphics alone, at one line lead.

What is not checked
-------------------

- Pushes at a vsync event other than those of the ``pushedge`` sweep, which makes one push an event on
  decoder 0 alone, after waiting for its table to empty. The decoders of the other runs never push in the
  guard window.
- A push raised in the first cycle after ``rst_fab_n`` may be answered with or without being taken, so the
  bench gives it a timestamp that never comes due and accepts either.
- Frames shown on the reset timing after ``rst_fab_n``, which are restarted away with ``rst_pix_n``.
- The round-robin order of the AR arbiter, which the specification leaves free.
- Error beats of an ARID that names no plane (3), which the bench's memory never returns.
- An error beat at the edge at which the synchronized ``rst_fab_n`` asserts, other than at the one reset of
  80 cycles in ``resets``. ``decreset`` and ``minreset`` keep the memory quiet at their resets. The value of
  ``error_beat`` after power-up is checked by ``make read-error-reset`` alone.
- The crossing margin of the event cycle is 1 ps, which suits a zero-delay
  simulation only. Events with no ``pix_vsync`` pulse (the first after bring-up or ``rst_fab_n``) are placed
  from the model with a wide window, inside which only OKAY beats are returned. Where ``axi`` holds a beat
  around an event, the next frame's pixel and active-cycle figures are not checked, because the held tail
  spills into that frame.
- Which of its two outcomes a packet takes when ``rst_core_n`` lands near the event. ``coresweep`` and
  ``coreedge`` check that a packet carries its own frame's figures or neither, and that both outcomes
  occur.
- Four-state runs from other seeds, and unknown values that four-state simulation hides, such as an
  ``if`` on an unknown condition, which takes the else branch.
- The whole frame from other start states, more than one frame, and on the kit's clock-gate models after
  release 2.0. The routine run uses the bench's models.
- Scan. ``scan_en`` and ``test_mode`` stay low, and ``scan_out`` is not read, because it shows the last flop
  of each chain once the chains are stitched.

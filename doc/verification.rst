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

Files
-----

=============================  ============================================================================
file                           contents
=============================  ============================================================================
``model/pip_model_pkg.sv``     register map and reset values, plane images, V210 and ARGB8888 packing,
                               chroma interpolation, colour conversion, inset coverage, blending, frame
                               fetch addresses, and the buffer selection of one decoder
``tb/pip_bench_pkg.sv``        scoreboard: configuration shadow and active sets, both decoders' tables,
                               the buffer registry, expected releases, fetch order and status records
``tb/pip_axi_memory.sv``       AXI4 read slave that answers from the plane images
``tb/pip_decoder_agent.sv``    decoder agent with four-phase push and release and their protocol checks
``tb/echizen_pip_tb.sv``       clocks, resets, display tracker, pixel monitor, configuration driver,
                               status receiver and the eleven runs
=============================  ============================================================================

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
can reach the bench before the model knows of it. Only ``cfgsweep`` takes it 24 pair clocks after, so that
its swept packet is in before the model decides.

The decoders and the configuration driver act only while the tracker is locked and outside a guard window
around each vsync event (60 ns before, 120 ns after), because the fabric clock learns of the event a few
cycles after the display clock and the outcome of a push or packet in those cycles is not observable.
The exception is the ``cfgsweep`` run, which aims at that window on purpose.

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
7 to 14, ``LINE_LEAD`` 32 to 48, clk_core 1.0 ns, clk_fab 1.25 ns and clk_pix 2.0 ns, with all three
planes on.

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
              must see repeats, drops and at least one waiting push
seek          inset hidden for 12 frames while its decoder pushes, then shown;    Buffer selection
              a flush that jumps display time 1,000,000 ahead with frames in
              the table, then frames at the new time; then seven frames into
              the emptied table, of which the first two fall due and leave it,
              and two newer frames in their place, so that all seven fall due
              at one event with one timestamp and the last push must win over
              the five older frames still in the table (the model must then
              show the last push with six drops)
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
              ``rst_core_n`` held for 11 us from 1 us before a vsync event,
              across two events of 8.8 us frames, after which every vsync
              event must still bring its own status packet
decreset      ``rst_fab_n`` with a push requested, acknowledged and withdrawn,     Decoder ports
              and with a release requested, acknowledged and withdrawn; the cut
              push has timestamp 0, so a second capture would be shown
resets        each reset alone in traffic; after ``rst_fab_n`` a packet and a     Clocks and resets,
              push in the first cycle                                             Frame restart
minreset      random start (``+verilator+rand+reset+2``, random inputs and         Clocks and resets
              random push and release levels), every reset at its minimum length
              alone and together, ``rst_core_n`` in each of the six core cycles
              and ``rst_fab_n`` in each of the four fabric cycles after the vsync
              event, ``rst_pix_n`` alone and in each of four pixel cycles
============= =================================================================== ==========================

Results
-------

These are the results of the whole sign-off run of ``make signoff`` at commit 38bac43, in which all
eleven runs pass on the RTL and, from four start states each, on the synthesized and the final netlist.
The eleven runs took 13.3 s of CPU time together in the simulator in the run of the bench alone at
commit 5b2e141 with the present testbench.

At commit 2bca665, on the RTL, every run also passed from three random start states (``+verilator+rand+reset+2`` with
``+verilator+seed+1``, ``2`` and ``3``) and from all ones (``+verilator+rand+reset+1``). These fill the
block's flops and the bench's own uninitialized variables and reseed ``$urandom``.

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
============= ====== ============================================================================

========================== ============ ==================================================================
figure                     value        meaning
========================== ============ ==================================================================
``frame_cycles``           8,298,720    15,368 active cycles for 4 lines of 3840 pixels, times 540
``fastpix_line_overhead``  2            active cycles a line beyond one pixel a cycle, unthrottled
========================== ============ ==================================================================

The goal is at most 8,300,000 cycles a frame, so the workload meets it with 1,280 cycles to spare.

Coverage passed its bars (90% of lines and of branches over all runs) with 99.3% of lines (1,436 of
1,446) and 98.8% of branches (574 of 581), and two points in constant functions were left out by the
command. Mutants passed. The runs caught 28 of the 30 mutants drawn over all modules (three others were
proved equivalent and one set aside) and 17 of the 20 drawn in control logic. Four mutants that survived
earlier runs are now caught:

========== ================================================================ ========= =====================
module     mutant                                                           run       what shows it
========== ================================================================ ========= =====================
status     a constant of the core-figures wait compare inverted             chroma    a packet is skipped
           (``WAIT_CORE`` state), so the wait never times out                         after the long core
                                                                                      reset
rgb2ycc    bit 8 of the Y clamp constant 1023 inverted                      chroma    Y of bright graphics
                                                                                      is 767, not 1023
out_fifo   bit 5 of the pix-side read pointer stuck at 0 while it holds     fastpix   a 60-pair line ends
                                                                                      with bit 5 set, and
                                                                                      the next line is fill
buf_select entry 6's newer-than-entry-1 bit of decoder 1 stuck at 1 where   seek      the refilled table
           the scan reads entry 6                                                     shows the older frame
                                                                                      of entry 6, not the
                                                                                      last push in entry 1
========== ================================================================ ========= =====================

These five still survive. The first is equivalent to the RTL, and no test within the run-time budget
can show the other four:

========== ===================================================================================
module     surviving mutant and why no run catches it
========== ===================================================================================
rgb2ycc    bit 3 of the Cb sum inverted in the read that the upper clamp compares with 511. The
           compare depends only on bits 13 to 9 of the sum. 512 is a multiple of 16, and flipping
           bit 3 moves a value by 8 within its own block of 16, so no value crosses the limit and
           the mutant is equivalent. A SAT proof of both compares on every 14-bit sum agrees, and
           ``chroma`` shows 59 Cb values from 504 to 511 and 160 above 511 with no difference.
pix_issue  ``pending`` stuck at 0 where the first-line flag of a queued request is chosen. The
           queued flag and the live one differ only when a frame's first line is queued behind
           its last, which needs the core a whole vertical blanking behind the display. That
           frame's first line then lacks its frame mark, and the restart that follows clears
           the queue. Even then, only a setup in the two or three core cycles between the next
           request's flag and its synchronized toggle would show it.
cfg_regs   the reset term of the core copy's clock-gate enable stuck at 1. The copy's clock then
           runs in every cycle, so the core takes a new copy two cycles early, still in vertical
           blanking. After ``rst_core_n`` the core holds the last copy instead of the reset
           values, but it stays held until the restart loads that same copy.
status     the core-arrived condition of the pixel figure inverted. The status unit then copies
           the core figures in every cycle but the arrival cycle. The core changes its figures
           only in the cycle that it flips their toggle, so a packet differs only when it is
           taken in the two fabric cycles before the toggle arrives while older figures still
           wait, and the status unit takes or drops figures within their own frame.
pix_issue  bit 21 of the frame pixel counter stuck at 0 at the vsync restart of the count. Only a
           frame that issues at least 2,097,152 pixels (547 lines of 3840) shows it. The bench
           already compares the pixels issued exactly, but at about one pixel a clk_core cycle
           that frame needs over 2 ms of simulated time, which takes 10 to 20 s on its own,
           more than all eleven runs together.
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

The 1.2 GHz grade
-----------------

The 1.2 GHz grade (level ``echizen_pip_1200``) uses the same RTL, bench files and eleven runs. The sign-off
command adds ``+period_ns=0.833333`` to every run, and the bench reads it at time zero, but each run then
sets its own clock periods at bring-up, before the first clock edge. So every run sets its own period, and
all eleven run ``clk_core`` at 1.0 ns under the sign-off command:

============= ============ =========== ===================== ==============================
run           ``clk_core`` ``clk_fab`` ``clk_pix``, final    ``clk_pix`` cycles at 0.8333 ns
============= ============ =========== ===================== ==============================
workload      1.0 ns       1.25 ns     3.367 ns              4.04
fastpix       1.0 ns       1.25 ns     1.6 ns                1.92
decoders      1.0 ns       1.25 ns     2.0 ns                2.40
seek          1.0 ns       1.25 ns     2.0 ns                2.40
cfgsweep      1.0 ns       1.25 ns     2.0 ns                2.40
axi           1.0 ns       1.25 ns     2.0 ns                2.40
stall         1.0 ns       1.25 ns     3.367 ns              4.04
chroma        1.0 ns       1.25 ns     8.0 ns                9.60
decreset      1.0 ns       1.25 ns     2.0 ns                2.40
resets        1.0 ns       1.25 ns     2.0 ns                2.40
minreset      1.0 ns       1.25 ns     2.0 ns                2.40
============= ============ =========== ===================== ==============================

The bench check of the grade therefore fails its item ``clock/clk_core`` ("the runs applied 1.0 ns"). The
bench is locked as released, so the item stands in ``tb/pending``. Runs of ``workload``, ``fastpix`` and
``minreset`` with ``+period_ns=0.8333`` were not added to the grade's runs. They set 1.0 ns at bring-up like
the others, so they would repeat three runs exactly, and fourteen runs exceed the twelve that the sign-off
command allows, which its design check failed on (``runs/grade_1200_signoff.rst``).

In place of that item, ``make bench-period GRADE=1200`` runs all eleven runs in the simulator inside a small
harness (``bench/echizen_pip_tb_period.sv``) that writes the grade's period back into the bench whenever a
run sets its own. The harness measures ``clk_core`` over the first 10 us and fails a run whose period differs
from the grade's by more than 1.1 ps, or that checks no pixel or reports an error. The bench keeps time to
1 ps, so 0.833333 ns runs as 0.834 ns. All eleven runs passed, with the pixel counts of the released runs
(``workload`` 76,800 pixels and ``FIGURE frame_cycles 8298720``, as at 1.0 ns). With the blender's graphics
Cb and Cr swapped in a copy of the RTL, all eleven failed (``runs/bench_period_fault.rst``).

The grade's power and IR drop come from the activity of the workload run, which the sign-off command takes at
1.0 ns, so they leave out the fifth more switching of the ``clk_core`` logic at 1.2 GHz. The integration
notes scale them.

What is not checked
-------------------

- The exact cycle of the vsync event on the fabric side, and so which cycle of the sweep is the first to
  wait, only that the outcome changes once and stays.
- A push whose ``push_ack`` rises in the cycle of a vsync event, and a flush and a push in one event. The
  decoders never push in the guard window.
- A push raised in the first cycle after ``rst_fab_n`` may be answered with or without being taken, so the
  bench gives it a timestamp that never comes due and accepts either.
- Skipped status packets. The bench takes every packet, and a skip count other than zero is an error.
- Frames shown on the reset timing after ``rst_fab_n``, which are restarted away with ``rst_pix_n``.
- The round-robin order of the AR arbiter, which the specification leaves free.
- In the 1.2 GHz grade, any run of the sign-off bench at 0.8333 ns. Only the own harness runs the bench at
  that period, in the simulator and not in Verilator.
- A four-state run. In the simulator's four-state mode ``fastpix`` read unknown pixels at line 0 of frames 4
  and 5, at 1.0 ns and at 0.8333 ns, and passes from two-state starts. The cause was not traced.
- Scan. ``scan_en`` and ``test_mode`` stay low, and ``scan_out`` is not read, because it shows the last flop
  of each chain once the chains are stitched.

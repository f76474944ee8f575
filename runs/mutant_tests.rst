Surviving mutants
=================

Release 1.1 listed five mutants that survived the bench within the mutant bars. With the bench
taking the grade's period, the sign-off mutant check of the 1.2 GHz grade also let a sixth
survive, one that ``chroma`` catches at 1.0 ns. Each was made again in a copy of the RTL and run
against the bench in Verilator (as the sign-off command builds it) and in the simulator, at
1.0 ns and 0.833333 ns.

========== ==================================================== ===================================================
module     mutant                                               outcome
========== ==================================================== ===================================================
status     a constant of the ``WAIT_CORE`` case item inverted,  caught again at both periods by ``chroma``, whose
           so the wait for core figures never times out         core reset now lasts 11 us at any period
                                                                (commit 47e8c59)
status     the core-arrived condition of the pixel figure       caught by the new run ``coresweep`` (commit
           inverted                                             d31ec03)
pix_issue  bit 21 of the frame pixel counter stuck at 0         caught by the whole-frame check
                                                                (``runs/whole_frame.rst``), which no bench run can
                                                                reach within its time
pix_issue  ``pending`` stuck at 0 where the first-line flag of  survives, no run that the RTL passes can show it
           a queued request is chosen
cfg_regs   the reset term of the core copy's clock-gate enable  survives, no run that the RTL passes can show it
           stuck at 1
rgb2ycc    bit 3 of the Cb sum inverted in the upper-clamp      survives, equivalent (SAT proof of release 1.0)
           compare
========== ==================================================== ===================================================

WAIT_CORE constant
------------------

``chroma`` held ``rst_core_n`` for 11,000 ``clk_core`` cycles, which is 11 us at 1.0 ns but
9.17 us at 0.8333 ns, where it covered one vsync event of the 8.8 us frames instead of two. The
status unit then never had to give up waiting for core figures, and the mutant survived. With
the reset held for ceil(11,000 ns / period) cycles, ``chroma`` failed on the mutant at both periods
and passed unchanged, with 24 vsync events at both:

.. code-block:: text

   194375.6 ns BENCH ERROR status frame 22 reports 2 skipped packets while the bench always took them
   194375.6 ns BENCH ERROR status frame number 22 follows 19

Core-arrived condition
----------------------

.. code-block:: diff

   -    if (core_arrived) begin
   +    if (!core_arrived) begin
          core_pixels <= core_frame_pixels;
   +    end
   +    if (core_arrived) begin
          core_active <= core_frame_active;

A core reset clears the core's frame figures. The block takes the pixel and active-cycle figures
of a frame together after their toggle, so a frame that ended just before ``rst_core_n`` reports
either its own figures or 0 and 0. The mutant reads the pixel figure without waiting for the
toggle, and a reset in the 1.5 fabric cycles before the figures are taken (about 25 ns after the
event) gives 0 pixels with the whole active count. ``coresweep`` puts a minimum-length
``rst_core_n`` in each ``clk_core`` cycle from 18 to 38 after the event, twice each, and fails a
packet with one figure and not the other, and a sweep that never sees both outcomes. The take
point lay at cycle 24 to 25 at 1.0 ns and 29 to 31 at 0.8333 ns over the seeds run.

.. code-block:: text

   122204.0 ns BENCH ERROR status frame 49, ended before rst_core_n, issued 0 pixels in 1040 active cycles, expected 1024 pixels or neither figure

Only ``coresweep`` failed on the mutant, in Verilator at 1.0 ns (frame 49) and 0.8333 ns (frame
85), and in the simulator from random starts 1 to 4. On the unchanged RTL all twelve runs passed
in Verilator at both periods and ``coresweep`` from Verilator seeds 2 to 4, and every other run
printed the same closing line as before. ``coresweep`` simulates 307 us in 1.4 to 2.5 s of CPU time.
The sign-off checks of both grades then passed with twelve runs (bench 17 of 17, coverage, and
mutants with four survivors each: the ``pending``, ``cfg_regs``, bit 21 and ``rgb2ycc`` mutants).

The pending flag
----------------

.. code-block:: diff

   -  assign setup_first = pending ? pending_first : line_req_first;
   +  assign setup_first = 1'b0 ? pending_first : line_req_first;

The queued flag and the live one differ only when line 1 is requested while line 0 still waits
behind the previous frame's last line. Line 1 is requested at pair clock ``h_total - LINE_LEAD``
of line 0, which is at or after ``h_active``. By then pair clock 0 of line 0 has found no
frame-start pair, so the frame already shows ``FILL_COLOR`` and has asked for a restart, and the
restart clears the queue within a pixel cycle and three fabric and three core cycles. Only
flushed pairs are affected, and the status counts of that underflowed frame, which the
specification does not fix. A probe in a copy of the RTL saw 0 to 2 queued setups a run and never
a first line, over all twelve runs at both periods. A second copy of the design with the mutant,
fed the same inputs and compared at every output on every clock, differed in none of the twelve
runs at either period. A scratch bench with 2-pair lines and the last line held into the next
frame met the differing condition 24 times at 1.0 ns and 31 times at 0.8333 ns, each after a
frame-level fill, again with no output difference.

The copy's reset term
---------------------

.. code-block:: diff

   -  assign core_copy_load = (core_toggle_sync != core_loaded) || !core_rst_n;
   +  assign core_copy_load = (core_toggle_sync != core_loaded) || 1'b1;

The mutant's core copy equals the settings bundle one cycle after the fabric writes it. The
block's copy differs from it only in the two or three ``clk_core`` cycles after each copy, about
30 ns after the vsync event in vertical blanking, and from the end of ``rst_core_n`` to the
restart's reload, while the core is held and issues nothing. A pair issued in the first window
belongs to a line that the display has already passed and is discarded. The copies differed in 56
to 204 cycles a run, never with a line active or queued outside the hold, and the lockstep copy
showed no output difference in any run, nor in a scratch bench that stalled the last line across
the copy with new settings every frame.

Not run: a formal proof of the last two, whose logic crosses three clock domains, and the runs on
gate netlists, which the sign-off command makes.

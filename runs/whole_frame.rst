Whole frame
===========

The bench's ``frame_cycles`` figure measures four lines of 3840 pixels and multiplies them by 540.
``make whole-frame`` shows one whole 3840x2160 frame of the workload scene at RTL instead, compares
every pixel with the model, and reads the frame's pixels and active cycles from its status packet.
The scene and the check are described in the verification notes, section Whole frame.

Results
-------

The own checks of the whole runs of ``make signoff`` and ``make signoff GRADE=1200`` at commit
37e1bc4, from one clean checkout:

======== ============= ========= ========== =============== =============== ==========
grade    ``clk_core``  pixels    differing  status pixels   active cycles   run time
======== ============= ========= ========== =============== =============== ==========
1.0 GHz  1.0000 ns     8,294,400 0          8,294,400       8,298,720       1,948 s
1.2 GHz  0.8340 ns     8,294,400 0          8,294,400       8,298,720       1,967 s
======== ============= ========= ========== =============== =============== ==========

.. code-block:: text

   1.0 GHz
   whole_frame/frame  pass  frame 5, clk_core 1.0000 ns for 1.0 ns, 0 bench errors, simulator status 0 after 1948 s
   whole_frame/pixels  pass  8294400 of 8294400 pixels checked against the model, 0 pairs differ, status packet counts 8294400 pixels
   whole_frame/cycles  pass  8298720 active cycles in the frame's status packet, goal at most 8300000, underflow 0 restart 0
   1.2 GHz
   whole_frame/frame  pass  frame 5, clk_core 0.8340 ns for 0.833333 ns, 0 bench errors, simulator status 0 after 1967 s
   whole_frame/pixels  pass  8294400 of 8294400 pixels checked against the model, 0 pairs differ, status packet counts 8294400 pixels
   whole_frame/cycles  pass  8298720 active cycles in the frame's status packet, goal at most 8300000, underflow 0 restart 0

The frame takes 8,298,720 active cycles, 2 a line over one pixel a cycle, and meets the goal of
8,300,000 with 1,280 to spare. It equals the bench figure projected from four lines. The run
simulates 66.2 ms: the start-up frame of 2,171 lines, the frame in which the display tracker
locks, one frame that the bench still treats as a possible restart, and the measured frame 5. It
ran on one core beside the layout and the sign-off command.

Planted fault
-------------

The sign-off mutant check lists a survivor with bit 21 of ``u_issue.pixel_count`` stuck at 0 in
the value that the counter takes outside reset. In a copy of the RTL of commit bf53059:

.. code-block:: diff

        end else begin
   -      pixel_count <= pixel_count + (go ? 32'd2 : 32'd0);
   +      pixel_count <= (pixel_count + (go ? 32'd2 : 32'd0)) & ~32'h0020_0000;

The restart value at the vsync event (2 or 0) already has bit 21 clear. ``make whole-frame
WHOLE_FRAME_RTL=COPY`` at 1.0 ns failed after 1,959 s:

.. code-block:: text

   66160494.4 ns BENCH ERROR status frame 5 issued 2002944 pixels, expected 8294400
   BENCH FAIL
   whole_frame/frame  fail  frame 5, clk_core 1.0000 ns for 1.0 ns, 1 bench errors, simulator status 0 after 1959 s
   whole_frame/pixels  fail  8294400 of 8294400 pixels checked against the model, 0 pairs differ, status packet counts 2002944 pixels
   whole_frame/cycles  pass  8298720 active cycles in the frame's status packet, goal at most 8300000, underflow 0 restart 0
   make: *** [flow/back_end.mk:116: whole-frame] Error 1

A variant with bit 21 cleared only in the figure copied at the vsync event (``core_frame_pixels``)
failed the same way with 6,197,248 pixels.

Inset stride
------------

The first runs used the workload's inset stride of 2,560 bytes and failed with 9,691 differing
pairs on every inset line from line 5. From ``crop_x`` 12 a 960-pixel line fetches 81 beats,
which 2,560 bytes do not hold, so the last beat of each line is the first of the next row. The
memory answers by address and follows that overlap, while the model computes each row apart. A
scratch copy of the model that followed the overlap matched every pixel, so the block fetched
as the interface specification says. The check uses a stride of 2,592 bytes. The workload run
never meets this, because its three inset lines lie inside the four-pixel border.

Not checked: other start states, and more than one frame.

Unknown pixels in four-state runs
=================================

The ``fastpix`` run failed in the simulator's four-state mode with all 60 bits of ``pix_data``
unknown at pair 0 of line 0 of frames 3, 4 and 5, at 1.0 ns and at 0.833333 ns. The bench
prints only the first bad pair of a frame. A waveform of the run showed all 480 pairs of
frames 3 and 4 unknown, and 75 pairs of frame 5 (line 0 and pairs 0 to 14 of line 1). Frames
6 to 11 were clean. The same runs pass from two-state random starts, and the sign-off gate-level
runs pass.

Every run of the bench failed the same way in four states, at commit 4254645 with seed 1:

========== ====================================================================================
run        first error at 1.0 ns (the lines at 0.833333 ns are the same)
========== ====================================================================================
workload   ``140922.9 ns BENCH ERROR pair 0 line 0 of frame 3 is xxxxxxxxxxxxxxx``
fastpix    ``19482.1 ns BENCH ERROR pair 0 line 0 of frame 3 is xxxxxxxxxxxxxxx``
decoders,  ``20286.7 ns BENCH ERROR pair 0 line 0 of frame 3 is xxxxxxxxxxxxxxx``
seek, axi,
decreset,
resets
cfgsweep   ``18766.7 ns`` at pair 0 line 0 of frame 3
stall      ``45416.2 ns`` at pair 0 line 0 of frame 3
chroma     ``19943.7 ns`` at pair 0 line 0 of frame 3
minreset   ``20014.7 ns`` at pair 0 line 0 of frame 3
========== ====================================================================================

Trace
-----

The trace follows frame 3, line 0, pair 0 of ``fastpix`` at 1.0 ns back from the port. Cycles
are counted from time zero, and E8 to E13 are the pipeline stages of the specification.

=========== ================ ============================================== =======================================
time (ns)   cycle            register or word                               value
=========== ================ ============================================== =======================================
19482.127   clk_pix 19372    ``pix_data`` at the bench                      all unknown
19480.527   clk_pix 19371    ``u_pix_out.pix_data`` (pix_out.sv:159)        unknown, both start marks set
19435.727   clk_pix 19343    output macro ``rdata_out`` from word 32        marks 0011, pixel bits unknown
19432.224   clk_core 19431   output macro word 32, written at E13           marks 0011, pixel bits unknown
19431.224   clk_core 19430   ``u_blend.out_wr_data`` (E12)                  unknown
19429.224   clk_core 19428   ``u_blend.mixed_color_2`` (E10)                unknown, from ``weight_1`` = 0,
                                                                            ``main_1`` = ``BG_COLOR`` and
                                                                            ``inset_color_1`` unknown
19427.224   clk_core 19426   ``u_blend.inset_color_1`` (E8, blend.sv:100)   unknown, from ``ci`` = 0, ``co`` = 0,
                                                                            main, inset and graphics off, and
                                                                            ``inset_pixel`` unknown
from 0      every clk_core   ``u_chroma_inset.pixel_out``                   unknown
from 0      never loaded     ``u_unpack_inset.video_px`` (unpack.sv:119)    unknown until the first inset pixel
                                                                            at 24016.224 ns
=========== ================ ============================================== =======================================

The first register on the path that carries the unknown is the inset unpacker's pixel register
``u_unpack_inset.video_px``. It is a data register without reset, as the specification's
resets section allows, and no inset pixel has been issued yet. The first register that turns
a correct pixel into an unknown one is the blender's ``inset_color_1``, at E8 of every pixel,
and ``mixed_color_2`` repeats it at E10. The settings copies carried no unknown bit after 3.2 ns.
Frames 4 and 5 and the 0.833333 ns run follow the same chain (frame 3 at 0.833333 ns: the inset
colour at 19425.001 ns, clk_core cycle 23290).

Cause
-----

The blender substitutes a default for the main and graphics pixels when their plane is off, but
not for the inset pixel. With the inset off, the coverage ``ci`` and the weight ``weight_1`` are
0, and the inset colour is 0 times (pixel minus border) plus the border. Any two-state value of
the pixel gives the same result, but the simulator's four-state multiply of 0 by an unknown is
unknown. Forcing ``video_px`` to 0, to all ones or to 0x2a5a5a5a5a5a5 made ``fastpix`` pass
with 8,640 pixels checked and no error.

The pixels are defined. The fastpix windows lie inside the 120 by 8 active area, and pair 0 of
line 0 is covered by the main window alone. The interface specification's blending section
gives ``P = M`` where the inset does not cover, and its buffer-selection section has a plane that
has shown no frame read as disabled. The pixel is therefore ``BG_COLOR`` in frames 3 and 4,
before either decoder has shown a frame, and the main pixel in frame 5. The unknown stops once
the first inset pixel loads ``video_px`` at line 1 of frame 5.

Fix
---

The blender now substitutes the border colour for the inset pixel when the inset is off, in the
same place as the other planes' defaults. With the inset off, ``ci`` is 0, so the result is the
same for every two-state value. A reset on ``video_px`` would also have cleared the runs, but
the specification keeps data registers without reset.

.. code-block:: diff

     assign main_color = tag.main_on ? main_pixel : core_cfg.bg_color;
   + assign inset_color = tag.inset_on ? inset_pixel : core_cfg.border_color;
   ...
   -  inset_sum[c] = $signed({1'b0, ci}) * (sum_t'(inset_pixel[10*c +: 10]) - ...
   +  inset_sum[c] = $signed({1'b0, ci}) * (sum_t'(inset_color[10*c +: 10]) - ...

With the fix on a copy of the tree, all eleven runs passed in four states at 1.0 ns and at
0.833333 ns. Two-state runs of ``fastpix``, ``workload`` and ``chroma`` from random start 7 gave
the same results before and after it.

Not checked in this trace: seeds other than 1 in four states, and a cycle-by-cycle trace of the
``seek`` run's frames 6 to 12, which failed the same way and pass with the fix.

Re-implementation
-----------------

The fix was laid out again on the frozen outline in both grades, first on a copy of the tree
and then from a clean checkout of commit 37e1bc4 (``runs/release_1_2.rst``). Both builds gave
the same figures:

======================= ========================== ==========================
figure                  1.0 GHz, before and after  1.2 GHz, before and after
======================= ========================== ==========================
setup slack (worst, SS) +37.6 ps, +32.3 ps         +27.3 ps, +28.0 ps
hold slack (worst, FF)  +15.2 ps, +15.6 ps         +14.5 ps, +15.4 ps
synthesized cells       44,914, 44,989             46,234, 46,078
======================= ========================== ==========================

Equivalence of the placed netlist and the RTL check, the gate-level runs, coverage and the
mutant bars passed in both whole sign-off runs at commit 37e1bc4.

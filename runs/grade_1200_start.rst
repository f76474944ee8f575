1.2 GHz grade, starting point and placement
===========================================

The 1.2 GHz grade times ``clk_core`` at 833.3 ps with 25 ps of setup uncertainty and
leaves every other limit as released. Two layouts were timed against it before any
setting was chosen.

Released layout at 833.3 ps
---------------------------

The routed layout of release 1.0 (commit 38bac43, from its clean-checkout build) was
timed with the 1.2 GHz constraints in one layout session at SS, with its SS parasitics.
The slack profile of the ``clk_core`` endpoints was:

==================  =========================
setup slack below   endpoints (of 6,189)
==================  =========================
0 ps                201
25 ps               253
50 ps               353
91 ps               456
167 ps              705
==================  =========================

The worst path was -128.5 ps and the total negative slack -13,198.7 ps. Every one of the
fifteen worst endpoints lies in the blender, the window or the colour converter:

.. code-block:: text

   profile:  -128.5 u_window.ci[1]$_DFF_P_/QN -> u_blend.inset_color_1[0][9]$_DFF_P_/D
   profile:  -122.9 u_cfg.core_cfg[179]$_DFF_P_/QN -> u_window.ci[1]$_DFF_P_/D
   profile:  -122.4 u_window.dy_1[0]$_DFF_P_/QN -> u_window.inner_term_2[19]$_DFF_P_/D
   profile:  -120.9 u_blend.weight_1[1]$_DFF_P_/QN -> u_blend.mixed_color_2[0][9]$_DFF_P_/D
   profile:  -119.5 u_blend.gfx_weight_2[1]$_DFF_P_/QN -> u_blend.luma_sum_3[9]$_DFF_P_/D
   profile:  -116.7 u_unpack_gfx.gfx_px[18]$_DFFE_PP_/QN -> u_rgb2ycc.red_products[1][19]$_DFF_P_/D

These paths were built by synthesis for 1,000 ps. Their logic is one pipeline stage of
multiply and add each, so the first means was to synthesize at the grade's period.

Synthesis and placement at 833.3 ps
-----------------------------------

The grade was synthesized at 833.3 ps with the released settings (medium effort, RVT, LVT
and SLVT offered together, registers kept) and placed by the released floorplan and
placement scripts (``make place GRADE=1200`` on the tree of commit 227205c). Synthesis
gave 46,247 cells and 10,273 um2 against 44,927 cells and 10,174 um2 at 1,000 ps, 1.0%
more area. The frozen outline starts at 54.50% utilization, within the placement check's
tolerance of the planned 54%.

``make placed-path-classes GRADE=1200`` times the placed layout on estimated wires with
ideal clocks, SS for setup and FF for hold, in ps:

======================================  ========  =========  ==========
path class                              setup SS  hold FF    endpoints
======================================  ========  =========  ==========
read address and enable into the banks  +498.7    -7.2       96
bank read data                          +291.3    +217.0     184
read-advance loop in ``pix_issue``      +105.2    +39.6      33
output-FIFO write                       +528.9    -7.2       71
``clk_fab`` write into the banks        +835.1    +6.0       864
scan shift into the SI pins             +482.1    +9.0       11,174
blender                                 +39.9     +29.5      325
window                                  +36.6     +30.6      289
colour converter                        +38.5     +32.9      333
every ``clk_core`` path                 +36.6     -7.2       -
======================================  ========  =========  ==========

Hold is repaired after the clock tree, so the placed hold figures only show which
classes need it. Every setup class meets the period on the placed layout. The three
pixel-unit classes that failed by up to 128 ps on the released netlist now have 37 to
40 ps in hand, so the tighter period in synthesis closes them without any other means.

The grade's flow settings therefore differ from the released ones only in the skew
schedule file. The routed result and the sign-off runs are recorded in
``runs/grade_1200_signoff.rst``.

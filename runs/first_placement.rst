First placement of the full RTL
===============================

This run took the whole RTL, as the design description first listed it, through
synthesis and the layout stages to detailed placement (``make ci`` at commit c0b67db),
on four CPUs. It decided the outline, the bank row and the chain split, and showed
that no clk_core skew group is needed yet.

Synthesis
---------

Synthesis at SS gave 47,151 cells, 11,433 of them registers, and 10,427 um2 with the
13 macros. Its own estimate, with clock trees, missed clk_core by 162 ps on the reset
fan-out from ``u_core_reset`` to ``u_issue.line_cover``. Placement met that path, so
the estimate was left as it is. SLVT cells are 7% of the placed cells, against a limit
of 35%.

============ ========= ====== ========== ========== ========= ===== ==========
unit         instances cells  area (um2) unit       instances cells area (um2)
============ ========= ====== ========== ========== ========= ===== ==========
cfg_regs     1         10,973 1,781.0    unpack     3         1,427 217.3
buf_select   1         9,263  1,388.5    fetch_fifo 3         1,345 207.8
fetch_engine 3         5,658  776.2      dec_port   2         996   171.5
rgb2ycc      1         3,421  469.7      axi_read   1         564   126.7
blend        1         2,896  397.4      timing_gen 1         484   58.9
window       1         2,864  388.3      chroma_up  2         414   72.1
pix_issue    1         2,499  372.8      sync_2ff   22        284   52.6
top glue     1         2,113  124.4      pix_out    1         222   35.0
status       1         1,540  230.5      out_fifo   1         159   22.0
============ ========= ====== ========== ========== ========= ===== ==========

The wrappers hold 29 cells beside the 13 macros. ``cfg_regs`` and ``buf_select``
together are 43% of the cells, against 33% in the plan.

Floorplan
---------

.. code-block:: text

   floorplan: cells 6895.6 um2 + macros 3604.8 um2 = 10500.5 um2
   floorplan: at 54% utilization the core needs 19445.3 um2, 197.21 x 98.60 um at 2.0:1
   floorplan: core 197.316 x 98.550 um (height in rows, width in sites), utilization 54.00%
   floorplan: banks from x 67.93 to 193.48, y 47.52 to 81.12, channels 5.02 um

The six bank pairs fill the north-east two thirds with 5.02 um pin channels, the
narrowest that the flow allows. The output FIFO sits at the east edge from y 8.64 um.

Scan
----

The flop counts split the eight chains as two for clk_core (1,534 and 1,535 flops),
five for clk_fab (1,617 or 1,618) and one for clk_pix (278). No chain ends on a
synchronizer's first stage. The scan enable drives its 11,433 SE pins through a tree of
buffers with at most 64 loads a net.

Placed timing
-------------

Timing at SS after detailed placement and repair, with ideal clocks and placement
parasitics:

============ ======== ======== =======
group        WNS (ps) TNS (ps) failing
============ ======== ======== =======
clk_core     +40.4    0        0
clk_fab      +124.6   0        0
clk_pix      +1,693.8 0        0
path delay   +118.9   0        0
============ ======== ======== =======

The worst clk_core paths run inside ``u_window`` (``dx_1`` to ``inner_term_2``). The
fetch-FIFO paths have room: read address and enable into the banks +666 ps, bank data
into the read register +429 ps. So ``constraints/clk_core_skew.tcl`` stays empty. The
figures on these paths rest on the register files' typical-only view and are
estimates. With a real tree rooted at the southwest corner the skew will move these
numbers, and the clock tree stage has to confirm them.

Placed utilization is 60.3% of the core with taps, scan flops, port buffers and repair.
Global placement ended at an overflow of 0.0996.

Checks
------

=============================== ========= ================================================
check                           time      result
=============================== ========= ================================================
synthesis                       10 s      done
layout stages 2 to 7            25 s      constraints match, endpoints constrained, macros legal, supplies connected
placement check                 1 s       every item passed
equivalence with the RTL        19 s      equivalent, with scan_en held at 0
early sign-off                  247 s     ``sdc`` failed, see below
bench checks                    8 s       failed: the design description names no testbench yet
=============================== ========= ================================================

The early sign-off passed ``lock``, ``placement`` (taps), ``exceptions`` and
``constrained``. Its ``sdc`` check failed because the sign-off configuration gives no
port entry for the status stream (input and output 625 ps), for the ports in shift
mode (3,000 ps), or for the drivers and loads of the SDC (BUFx2 and BUFx4, 4 fF). The
constraints follow the integration notes there, so the entries are missing, not the
constraints. A scratch copy of the configuration with those entries (the clock ports'
BUFx4 listed first, since the first match binds, then BUFx2 and 4 fF for every port,
625 ps for ``s_axis_cfg_tready`` and the status stream, and 3,000 ps for every port in
shift mode) passed all five early checks in 332 s. A first run had also failed the register files' early check derate of
0.90, which shortened their hold times. It is now 1.10 on both sides.

Not run: the clock tree and everything after it, hold at any corner, and timing at FF.

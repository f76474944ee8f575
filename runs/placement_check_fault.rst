Placement check on a damaged database
=====================================

The placement check (``scripts/check_placement.tcl``) was run once on a database
that breaks the floorplan on purpose, to see that it fails. The damaged copy was made
from the placed database of the first full-RTL run (``build/flow/7_detail_place.odb``)
by a short layout session that made three faults:

* the bank ``u_fifo_gfx.g_bank[0]`` turned from R0 to MX, so that its pin edge no
  longer faces a channel and the macro moves down over placed cells,
* the pin of ``pix_de`` moved from the east edge to the north edge,
* one BUFx2 cell moved 0.2 um west of ``u_fifo_main.g_bank[0]``, inside its halo.

.. code-block:: tcl

   set bank [$block findInst {u_fifo_gfx.g_bank\[0\].u_ram.u_macro}]
   $bank setPlacementStatus PLACED
   $bank setOrient MX
   set pin [lindex [[$block findBTerm pix_de] getBPins] 0]
   odb::dbBox_destroy [lindex [$pin getBoxes] 0]
   odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] 40000 [expr {[$die yMax] - 200}] 40024 [$die yMax]
   $cell setLocation [expr {[[$macro getBBox] xMin] - 800}] [[$macro getBBox] yMin]

You run the check on such a copy with ``make check-placement CHECK_DB=build/flow/bad.odb``. It exited 1,
and the lines that failed were these:

.. code-block:: text

   FAIL banks_north_east       outside: {u_fifo_gfx.g_bank\[0\].u_ram.u_macro}
   FAIL bank_pin_edges         u_fifo_gfx.g_bank\[0\].u_ram.u_macro is MX
   FAIL macro_halos            1734 cells inside the 2.0 um halos
   FAIL pin_sides              pix_de on the north edge
   check: 4 checks failed

The same check on the undamaged database passed every item.

A second copy swapped the SI pins of one clk_core flop (``u_window.bottom_border[0]``)
and one clk_pix flop (``u_timing.active``), so that chains 0 and 7 cross over. The
check exited 1 with these lines:

.. code-block:: text

   chain 0: 285 flops on clk_core clk_pix
   chain 7: 1527 flops on clk_pix clk_core
   FAIL scan_balance           clk_core 285 to 1535
   FAIL scan_domains           chain 0 does not end on scan_out[0]; chain 0 spans clk_core clk_pix; chain 7 does not end on scan_out[7]; chain 7 spans clk_pix clk_core
   check: 2 checks failed

The chain-count, coverage and chain-end items have not yet been seen to fail.

The checks at the end of the detailed-placement stage were tried the same way. A copy
of the constraints with one more line, a ``set_max_delay`` from a port named
``no_such_port``, made the stage stop with exit code 1:

.. code-block:: text

   flow check: the constraints query 'get_ports no_such_port' finds nothing
   flow check: 1 faults in constraints, macros or supplies

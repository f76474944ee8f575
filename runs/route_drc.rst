Routing violations at the bank pin edges
========================================

At commit c1f4352 the full flow (``make final``) ended detailed routing with 1,406
violations, 1,350 after the routed repair. Nearly all were on M4 at five of the twelve pin edges of the
128x64 banks, and the other seven edges and the output FIFO were clean. Widening the
channels had not removed them. This run found the cause in the position of the banks
against the M5 tracks and moved the bank row to fix it.

Cause
-----

A bank pin is a 0.024 um square on M4 at the macro edge. The macro's M4 supply rails
are 0.096 um wide and start 0.048 um in from the edge, so only 0.024 um separate a pin
from the rails above and below it. The router reaches most of these pins with a V4 via
on an M5 track, and the M4 enclosure of that via is 0.046 um long, wider than the pin.
If the track lies inside the pin edge, the enclosure, or the min-area patch that the
router adds to it, comes within the spacing, end-of-line and corner rules of the wide
rails or touches them:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:u_fifo_main._0252_ net:VSS
   	bbox = (82.8760, 49.2960) - (82.8850, 49.2960) on Layer M4
   Violations left: 576 Metal Spacing on M4, 182 Lef58EolKeepOut on M4, 176 Lef58SpacingEndOfLine on M4, 175 Short on M4, 70 Corner Spacing on M4, 68 Lef58EolKeepOut on M5, 34 Short on M5, 30 Cut Spacing on V4.

Here the via sits on the M5 track at x 82.908 um, 0.016 um inside the pin edge at
82.924 um, and its enclosure ends 0.009 um from the VSS rail. The banks were placed on
the 0.054 um site grid, and the M5 tracks are 0.048 um apart, so the offset of the
tracks from a pin edge changed from edge to edge and repeated only every 0.432 um.
Every edge with an M5 track 0.018 um or less outside it was clean, as the table of that
run shows. Two more edges were
clean because an M5 supply strap covered their pins and the router came in on M4 from
the channel. The M5, M6, V4 and V5 violations lie at the same failing edges. The
64x64 output FIFO has its rails 0.096 um in from the edge, which leaves room for the
via wherever the track falls.

======= =========== ============================= =======================
edge x  orientation nearest M5 track outside (um) violations after repair
======= =========== ============================= =======================
66.204  R0          0.000                         1
82.924  MY          0.032                         186
87.966  R0          0.018                         0
104.686 MY          0.014                         0
109.728 R0          0.036                         358
126.448 MY          0.044                         338
131.490 R0          0.006                         3
148.210 MY          0.026, strap over the pins    1
153.252 R0          0.024                         96
169.972 MY          0.008                         0
175.014 R0          0.042                         361
191.734 MY          0.038, strap over the pins    0
======= =========== ============================= =======================

Fix
---

The floorplan now steps the pairs by a whole number of sites and M5 tracks (22.032 um,
51 times 0.432 um), which makes the channels 5.31 um instead of 5.02 um. It reads the
M5 track grid from the block and starts the row, within one such step west of the
planned start, where the nearest M5 track lies as little as possible outside both pin
edges of a pair. This is 0.018 um outside each R0 edge and 0.014 um outside each MY
edge, as at the pair that had been clean. The core, the 54% starting utilization, the
bank height and the output FIFO are unchanged, and the row moves about 1.5 um west.

.. code-block:: text

   floorplan: pairs every 22.032 um, M5 tracks at most 0.018 um outside each pin edge
   floorplan: banks from x 64.21 to 191.15, y 45.36 to 78.96, channels 5.31 um
   route: 0 violations left by the router
   eco: 0 violations left by the router

Results
-------

Both columns come from ``make final`` at commit 44e3d86 on four CPUs, once without and
once with the new floorplan. That netlist routed to more violations than the one
before, 1,974 after routing, at six pin edges and part of a seventh. The timing is the
routed repair's own report at the end of 11_eco.

=============================== ============ ============
quantity                        before       after
=============================== ============ ============
violations after routing        1,974        0
violations after routed repair  1,922        0
detailed routing wall time      93 s         16 s
wire length                     298,962 um   297,816 um
func_ss setup WNS               +34.5 ps     +28.7 ps
worst hold WNS of any scene     +5.7 ps      +16.0 ps
=============================== ============ ============

The same change at commit c1f4352 took the count from 1,406 to 0 after routing
and from 1,350 to 0 after the routed repair, with func_ss setup WNS going from +28.9 ps
to +45.8 ps.

Keeping the M5 straps 0.6 um clear of every macro edge was tried and dropped. It raised
the count to 2,001 after routing and 1,973 after the routed repair, because the edge at
191.7 um lost the strap that had kept the router on M4.

Not checked
-----------

The counts are the router's own. The sign-off DRC of the merged GDS was not run on the
new layout. The rule holds for the present macro views and track setup, and the
floorplan reads the M5 tracks and the site from the block, but a macro with its rails
nearer the edge than 0.048 um would need a new check. The router's pin access settings
were not changed or tried.

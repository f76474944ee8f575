Sizing by table depth
=====================

The buffer selector's table depth is the size parameter. The RTL at commit b97a1a2 was
synthesized and placed three times with only ``TABLE_DEPTH`` changed, each through
``make place`` with the depth passed as a top parameter, on four threads. Cells are the
standard cells of the placed netlist, scan flops, port buffers and repair included, without
the 13 macros and the tap cells.

===== ================= ============ ============= ============= ===============
depth synthesis cells   placed cells from 50,000   core (um)     clk_core WNS (ps)
===== ================= ============ ============= ============= ===============
6     44,800            49,050       -950          194.1 x 97.2  +34.6
7     46,253            50,640       +640          195.5 x 97.7  +44.6
8     46,255            50,849       +849          196.3 x 98.3  +84.2
===== ================= ============ ============= ============= ===============

Depth 7 comes nearest 50,000 placed cells, so it is the build's depth. The selector's scan
of the table and its push-order matrix are sized by the depth rounded up to a power of two
in places, which is why depth 7 saves little against depth 8 while depth 6 saves about
1,800 cells. The slack figures are at SS with ideal clocks and placement parasitics, and
they move by tens of picoseconds between runs with the placement itself.

Per-unit counts of the depth-8 run are in the first placement record.

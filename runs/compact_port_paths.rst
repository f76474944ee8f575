Port paths of the compact derivative
====================================

The derivative's port distances (``runs/compact_floorplan.rst``) showed two figures that moved
against the released 1.0 GHz layout more than the outline explains. The worst ``m_axi_`` input keeps
+95.4 ps at SS in the layout tool against +210.0 ps, while the mean pin-to-register distance grew by
only 0.9 um, and one ``pix_`` output lies 127.9 um from its register against 51.3 um at most. Both
meet their budgets, so this record is a reading, not a repair. It names the cause of each, so that a
change is made only where the cause lies.

``scripts/port_paths.tcl`` was run with the layout tool on the routed layouts of release 2.3's build
at commit 4843382 (the 1.0 GHz base and the derivative), in the functional mode at SS with each
layout's own SS parasitics and in the same session setup as ``make port-distances``, whose group
figures it repeats. A second argument pair timed the ``pix_vsync`` register and pin in both layouts.
``make port-paths`` (commit af8e696) runs the script the same way. Each session took about 4 s, and
the reports were read from its output folder and are not kept. Places are cell and pin centres in
um, and distances are Manhattan. In both layouts
the worst ``m_axi_`` input is the same path, ``m_axi_arready`` to ``u_axi.owed_zero$_SDFF_PP1_``:

=====================================  ============================  ==========================
figure                                 released                      compact
=====================================  ============================  ==========================
slack                                  +210.0 ps                     +95.4 ps
pin, register                          95.72 101.75, 147.88 93.56    82.33 95.27, 135.92 87.08
pin to register, data path pin to pin  60.4 um, 71.9 um              61.8 um, 82.5 um
cells: RVT / LVT / SLVT                0 / 0 / 14                    4 / 1 / 8
delay in cells, of it hold buffers     370.7 ps, 0 ps                487.4 ps, 59.3 ps
delay in wires, routed length          10.0 ps, 79.6 um              12.3 ps, 88.3 um
longest net, its driver's delay        25.6 um, BUFx6f SLVT 22.7 ps  40.9 um, OR2x2 LVT 58.2 ps
input delay on the reference register  560 + 201.1 ps                560 + 175.9 ps
capture latency, its clock path        169.1 ps, 125.5 um            155.1 ps, 121.8 um
register, setup time                   SDFHx1 LVT, 22.7 ps           SDFHx2 RVT, 30.9 ps
arrival, required time                 1,148.9 ps, 1,358.9 ps        1,241.3 ps, 1,336.7 ps
=====================================  ============================  ==========================

The 114.6 ps lost is almost all in the cells of the path. The pin slid 13.4 um west with its region, which keeps its
109.2 um span, and the register moved 12.0 um west and 6.5 um south with the die, so the pin-to-register distance grew
by only 1.4 um. The register is not pulled away by its fan-out. It sits inside its own 24-bit ``u_axi.owed`` counter
(221 fan-in cells, centred 11.7 um away), and its five fan-out ends are centred 30.7 um away to the south-west,
towards the pin. The clock gains 11.2 ps. The capture latency is 14.0 ps shorter, but the input delay rides on the
register nearest the mean ``clk_fab`` arrival, whose latency fell by 25.2 ps. The loss is 119.0 ps of data path (59.3
ps from two BUFx2 RVT hold buffers between the pin and its input buffer, 57.4 ps in the other cells and 2.3 ps in the
wires) and 8.2 ps of setup, less 1.4 ps of the port's drive. A trial timed the compact path again with its three RVT
and LVT logic cells at SLVT and gained 12.5 ps, and with the register also as the released SDFHx1 LVT, 7.0 ps more
(+114.9 ps). The cells were put back and nothing was written. The rest is in the repaired logic. An OR2x2 LVT drives
the 40.9 um crossing from the engines' grant logic (x 87 to 115) to the counter, which the released path splits over
three SLVT drivers.

The pin farthest from its register in the compact layout is ``pix_vsync``, on the east edge:

=====================================  ========================  ============================
figure                                 released                  compact
=====================================  ========================  ============================
pin ``pix_vsync``                      199.06 18.16              185.88 16.28
register ``u_pix_out.pix_vsync``       172.61 16.07, 28.5 um     59.53 14.71, 127.9 um
fan-in registers, vsync and reset      141.99 14.45, 99.06 6.88  50.14 12.82, 61.86 3.92
QN to the inverter before the pin      6.4 um                    17.4 um, then an 89.8 um net
timing generator ``u_timing``, centre  118.1 13.2                45.2 12.6
configuration cells driving it         357 at 116.8 13.5         365 at 43.4 12.8
data path, slack                       73.3 ps, +1,738.3 ps      148.7 ps, +1,639.8 ps
=====================================  ========================  ============================

The cause is placement pulled by logic, not the floorplan or the pin. The pin keeps its fraction of 0.4309 of the
``pix_`` region, on the same edge beside the output FIFO, and lies only 1.9 um lower. Besides its scan and clock pins
the register reads only a NOR2 of ``u_timing.vsync`` and ``u_pix_reset.stage2`` and drives only an inverter towards
the pin, so its functional wire length is the same anywhere between the NOR2 and the inverter chain to the pin. The
register sits on that line in both layouts, near the pin in the released one and beside its fan-in in the compact one.
What moved is the timing generator, 73.0 um west, with the ``clk_pix`` copy of the configuration that drives it.
``pix_hsync`` follows it too (115.7 um against 51.3 um). The slack stays above 1.6 ns.

Only SS was timed for setup. At FF the worst hold from ``m_axi_arready`` is +41.1 ps in the compact layout with its
hold buffers (23.0 ps of them). The released layout, which has none, gives +20.9 ps. Which check called for the
buffers, such as the 15 ps hold margin of repair, the shift mode or the estimates before routing, was not read. Also
unchecked are why the configuration copy settled further west, the placement stages before the final one, and the
sign-off timing's +105.5 ps for the same path. The unit table also shows the output FIFO's logic centred at y 77.1 um
in the compact layout against 21.9 um, which was not looked into.

Conclusion
----------

Neither cause lies in the floorplan or the pin placement, so neither was changed, and the
derivative's layout of release 2.4 is expected to repeat release 2.3's. The ``m_axi_arready`` path
lost its margin to cell choice and hold buffers in repair, and ``pix_vsync`` and ``pix_hsync`` leave
from registers placed beside their fan-in because the timing generator followed the configuration
copy west. Both stand as listed weaknesses of the derivative, with +95.4 ps and +1,639.8 ps left.

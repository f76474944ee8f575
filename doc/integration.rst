ECHIZEN-PIP integration
=======================

ECHIZEN-PIP is delivered as one hard block, ``echizen_pip``, for ASAP7 at 1.0 GHz. It is flat and holds its 13 register-file macros inside. The outline is 2:1, wide east to west, with a die of 199.098 x 101.790 um and a core of 194.778 x 97.470 um (3,607 sites by 361 rows) inside a 2.16 um margin. It is frozen, as *ECHIZEN-PIP specification*, Floorplan, describes. Signals use M1 to M7, and the supply pins are the block's M8 and M9 straps. The LEF view blocks M1 to M9 over the whole outline, so you reach the block only at its pins and route no chip wire across it. The function of every port is given in *ECHIZEN-PIP interface*.

Release 2.0 is the second revision of the block, release 2.1 rebuilds it, release 2.4 lays out every level anew from sources that carry four mends against *ECHIZEN-PIP interface* and release 2.2's discarded-packet flag, release 2.5 does so again with three more mends, and release 2.6 changes how the core sends the status figures. Every level is built on its frozen outline, with the ports, straps, clocks and budgets of the earlier releases, and from commit 2bdbb89 on every level places its pins in release 2.1's order (see Releases). ``make views`` (``make views GRADE=1200``, ``make views DERIVATIVE=compact``) writes the hand-off views into ``build/flow/final`` (``build/flow_1200/final``, ``build/flow_compact/final``). Nothing changes at the ports. Revision 2 takes release 1.3's read error counts into every build (see AXI read errors) and gates the clocks of the register files and of some idle registers (see Power). Release 2.1 adds spare cells for metal-only fixes (see Spare cells) and feeds the register-file gates from clock buffers of their own. The timing tables by mode and corner of the three levels are those of release 2.6's run L6 of ``runs/release_2_6.rst``; other figures measured on the routed layout name their release and run, and most are those of release 2.1's whole runs at commit 74b4a34 (runs T to W of ``runs/release_2_1.rst``). Layers, pitches, regions and budgets follow from the flow's scripts and the constraints.

Ports by edge
-------------

Pins on the north and south edges are on M5, and those on the east and west edges on M4. Each pin is a 0.024 um wide rectangle that reaches 0.084 um into the die from its edge. The floorplan stage gives each group of ports a region of its edge and places the clock pins by hand. Inside each region every pin keeps the place and order that release 2.1's pin placer gave it (``flow/pin_order.tsv``, from commit 2bdbb89 on), so the bits of a bus are not in sequence. The LEF view holds the place of every pin.

=====  =================================================  =====  ====================  ====
edge   ports, west to east or south to north              layer  span (pin centres)    pins
=====  =================================================  =====  ====================  ====
north  ``s_axis_cfg_`` and ``m_axis_stat_``, interleaved  M5     x 25.45 to 61.84 um   134
north  ``clk_fab``                                        M5     x 63.95 um            1
north  ``m_axi_`` AXI4 read master (AR and R only)        M5     x 65.96 to 174.64 um  320
east   ``pix_`` pixel output                              M4     y 4.24 to 14.99 um    63
east   ``clk_pix``                                        M4     y 38.65 um            1
west   ``dec1_`` decoder handshakes                       M4     y 36.40 to 50.89 um   148
west   ``dec0_`` decoder handshakes                       M4     y 50.99 to 92.27 um   148
south  ``clk_core``                                       M5     x 6.01 um             1
south  ``rst_core_n``, ``rst_fab_n``, ``rst_pix_n``,      M5     x 12.01 to 67.02 um   21
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
=====  =================================================  =====  ====================  ====

The regions are set as follows. ``m_axi_`` lies above the bank row of the fetch FIFOs, and the two streams lie between x 4 um and 4 um west of the bank row. ``clk_fab`` is placed 2 um west of the bank row, beside ``m_axi_``. ``pix_`` runs from 2 um above the core's south edge to the top of the output macro, and ``clk_pix`` is placed 2 um above that. ``dec0_`` takes the north half of the west edge and ``dec1_`` the south half. ``clk_core`` is placed at x 6.0 um, and the resets and test pins lie between x 12.0 um and a third of the core width from the core's west edge. Every region keeps 2 um from the corners. The AXI pins face the fabric router, which is one channel away.

Interface timing
----------------

Each external delay is the time outside the block, counted from the mean arrival of the domain's clock at the block's registers. The block's share is the period less the setup uncertainty and the external delay. The minimum external delay of each clocked port is 0 ps, so the chip must hold each input until the clock has reached the block's registers, and the block changes no output before then. The budgets of ``func`` mode are:

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 14 16

   * - ports
     - clock
     - input delay
     - output delay
     - block's share
     - set by
   * - ``m_axi_``
     - ``clk_fab``
     - 560 ps
     - 560 ps
     - 652.5 ps
     - the customer's requirements
   * - ``s_axis_cfg_`` (tdata, tvalid, tlast)
     - ``clk_fab``
     - 625 ps
     -
     - 587.5 ps
     - the customer's requirements
   * - ``s_axis_cfg_tready``
     - ``clk_fab``
     -
     - 625 ps
     - 587.5 ps
     - this specification
   * - ``m_axis_stat_``
     - ``clk_fab``
     - 625 ps
     - 625 ps
     - 587.5 ps
     - this specification
   * - ``pix_``
     - ``clk_pix``
     -
     - 1,350 ps
     - 1,915.9 ps
     - the customer's requirements
   * - ``dec0_``, ``dec1_``
     - none
     - at most 1,212 ps to the synchronizer
     - at most 1,212 ps from the register
     -
     - this specification
   * - ``rst_core_n``, ``rst_fab_n``, ``rst_pix_n``
     - none
     - at most 500, 625 and 1,683 ps to the synchronizer
     -
     -
     - this specification
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - none
     - at most 1,000 ps
     - at most 1,000 ps
     -
     - this specification

The ``s_axis_cfg_tready`` output takes the same split as the data because the stream's sender registers it. The status stream takes the split of the configuration stream because its sink is the configuration agent beside it. The decoder handshakes are four-phase with bundled data held from request to acknowledge, so they need only a bound of one ``clk_fab`` period less its uncertainty and no hold check. A reset wire is bounded to half a period of its domain. The test pins change only while the clocks are stopped, so one ``clk_core`` period bounds their wires.

In ``shift`` mode the tester drives ``scan_clk`` (10 ns, 300 ps setup uncertainty) on all three clock ports, and it drives and strobes every other pin at 3,000 ps, with a minimum of 0 ps. The block's share is 6,700 ps on every port.

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each clock port, a ``BUFx2_ASAP7_75t_R`` driving each other input, and 4 fF on each output. If your drivers or loads differ, time the ports with the Liberty view rather than with these figures.

Clocks
------

=============  =========  ==================  ==========================  ================================
port           frequency  source              entry                       in shift mode
=============  =========  ==================  ==========================  ================================
``clk_core``   1000 MHz   video PLL           south edge, west end        ``scan_clk``, 100 MHz
``clk_fab``    800 MHz    fabric              north edge, by ``m_axi_``   ``scan_clk``, 100 MHz
``clk_pix``    297 MHz    display PLL         east edge, by ``pix_``      ``scan_clk``, 100 MHz
=============  =========  ==================  ==========================  ================================

The three functional clocks are asynchronous to each other, and the block synchronizes the crossings between them. Each clock has its own tree from its pin. For the balancing of the chip's clock trees, the insertion delay from each pin to the block's sinks (register and macro clock pins) is:

============  =================  ============  =================  ============
clock         latest sink at SS  spread at SS  latest sink at FF  spread at FF
============  =================  ============  =================  ============
``clk_core``  208.6 ps           13.3 ps       155.6 ps           36.0 ps
``clk_fab``   214.5 ps           19.2 ps       137.5 ps           15.9 ps
``clk_pix``   187.9 ps           4.1 ps        116.3 ps           8.1 ps
============  =================  ============  =================  ============

The figures are those of the clock report of release 2.1's run U. The spread is the latest less the earliest sink arrival. The mean ``clk_core`` register arrival is 203.3 ps at SS and 129.6 ps at FF. Each register-file clock pin is a sink behind its own clock gate, which a feed buffer of its own brings to its clock's register mean (*ECHIZEN-PIP specification*, Clock gating and power). The ``clk_core`` spread at FF is wider than at SS because the output FIFO's ``wclk`` and a graphics bank's ``rclk`` scale differently from SS to FF behind their gates. In shift mode ``scan_clk`` reaches the sinks through the same trees. The limits are 350 ps at the latest sink and 80 ps of spread. The Liberty views carry the port timing with the insertion included, so a chip timed with them needs no separate latency for the block.

No ``clk_core`` skew group is scheduled, so the trees are balanced at zero skew and the views carry no offsets (see *ECHIZEN-PIP specification*, Skew schedule).

Resets
------

Each reset is active low and may be asserted asynchronously, because the block synchronizes it in its domain. Its clock must run during the whole reset, and the reset must be held for at least its minimum length:

==============  ====================
reset           minimum length
==============  ====================
``rst_core_n``  64 clk_core cycles
``rst_fab_n``   64 clk_fab cycles
``rst_pix_n``   32 clk_pix cycles
==============  ====================

The derivation of these lengths is in *ECHIZEN-PIP specification*, Resets. What the ports show during and just after a reset is in *ECHIZEN-PIP interface*, Clocks and resets.

Reset order
~~~~~~~~~~~

The resets may be asserted and released in any order and may overlap. A reset of one domain alone, at any time, restarts the frame in all three, and the display keeps running and shows ``FILL_COLOR`` meanwhile. At power-up you hold all three low with their clocks running for at least their minimum lengths and then release them in any order. Video returns at the first vsync event after the last reset has ended and the restart has finished, and the status packet of that frame has its restart flag set.

``rst_fab_n`` must also reset the fabric side of the AXI port and the agents of both streams, so that no AXI transfer and no stream packet is outstanding when it ends. The decoder ports finish a handshake that the reset cut, so the handshakes need no reset of the decoders. After ``rst_fab_n`` each decoder must still take back every buffer that it pushed and that was not released, because the block returns them without a release handshake. Reset the decoders with the block, or have software tell them.

The reset synchronizers have no test bypass. Their flops are scan flops, so the tester sets the synchronized resets through the scan chains.

Test mode pin
-------------

No logic reads ``test_mode``. Its net ends at the pin, and the block keeps it only for the SoC test controller. You can drive it from the test controller (1 in shift, 0 in functional mode) or tie it low with a tie cell such as ``TIELOx1_ASAP7_75t_R``, so that the chip has no floating input. Its ``func`` bound of 1,000 ps has no path to time.

AXI read errors
---------------

The block counts the R beats that return SLVERR or DECERR (``m_axi_rresp[1]`` set) for each plane, by ``m_axi_rid``, and reports the counts of each frame in bits 47:40 of beats 1 to 3 of its status packet. Every build of both grades has the counts from release 2.0 on, and so had the ECO builds of release 1.3. Each count saturates at 255. Your driver reads them to find a frame-buffer base that the interconnect refused. The release 1.2 build ignores ``m_axi_rresp``, and these bits read as zero. *ECHIZEN-PIP interface*, Status stream, Read errors, gives the packet in which each beat counts and what each reset does to the counts.

The block still handles an error beat like an OKAY beat. Its ``m_axi_rdata`` is written into the plane's fetch FIFO and counted against the beats owed for its ARID, so whatever the interconnect returns as data for that beat is shown as the pixels of those 32 bytes, and the frame goes on. No retry or interrupt follows. The counts only tell you afterwards which plane read bad data in which frame.

The block also ignores ``m_axi_rlast`` and counts the beats of each ARID. The interconnect must therefore return every beat of a burst, as AXI4 requires even after an error. A burst cut short leaves beats owed, and the next frame restart then waits for them.

Discarded configuration packets
-------------------------------

Every build from release 2.2 on sets bit 34 of beat 6 of the status packet when the block has discarded at least one configuration packet since the last packet sent. Your driver reads it to find that settings it sent will never apply, and sends them again. Release 2.1 and earlier builds read the bit as zero. *ECHIZEN-PIP interface*, Status stream, Discarded configuration packets, lists the packets that are discarded, the beat at which a discard counts and the packet that reports it. A packet that writes indexes above ``0x1b`` is whole and does not set the bit.

The flag follows the error counts' rule. A discard whose ``tlast`` is accepted in the vsync event's own clk_fab cycle is reported in the packet of the frame that ended at that event, one accepted later in the next packet, and a skipped packet's flag is reported in the next packet sent. ``rst_fab_n`` clears the flag. ``rst_core_n`` and ``rst_pix_n`` alone leave it, and it is reported in the first packet sent after the reset, which can come before the packet that has bit 33 set.

Release 2.2 carried the flag as a metal-only fix on release 2.1's layout, in the ECO levels ``echizen_pip_metal_eco`` and ``echizen_pip_1200_metal_eco``, and release 2.3's derivative carried it as ordinary logic. From release 2.4 on the flag is in the sources, every level carries it, and the ECO levels retire; their flow (``eco/``) runs at commit e9a149a.

Scan
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and ``scan_clk`` drives all three clock ports. In ``func`` mode you hold both at 0. There are eight chains, each from ``scan_in[n]`` to ``scan_out[n]`` and each inside one clock domain:

=====  ============  =====  ===============================
chain  domain        flops  ports
=====  ============  =====  ===============================
0      ``clk_core``  1,523  ``scan_in[0]``, ``scan_out[0]``
1      ``clk_core``  1,524  ``scan_in[1]``, ``scan_out[1]``
2      ``clk_fab``   1,580  ``scan_in[2]``, ``scan_out[2]``
3      ``clk_fab``   1,580  ``scan_in[3]``, ``scan_out[3]``
4      ``clk_fab``   1,580  ``scan_in[4]``, ``scan_out[4]``
5      ``clk_fab``   1,580  ``scan_in[5]``, ``scan_out[5]``
6      ``clk_fab``   1,580  ``scan_in[6]``, ``scan_out[6]``
7      ``clk_pix``   278    ``scan_in[7]``, ``scan_out[7]``
=====  ============  =====  ===============================

The lengths are those of the 1.0 GHz grade in releases 2.0 and 2.1, where the 51 flops of the read error counts are stitched with the rest. The spare flops are on no chain. The chains of a domain are balanced within 10% of each other. The gated flops stay on their chains, and ``scan_en`` opens every clock gate in shift mode, so the shift clock reaches every flop. Each flop's output is QN, so a chain inverts the shifted data once per flop, and a chain of odd length returns the complement of what was shifted in. All 16 scan ports lie on the south edge with the resets.

Spare cells
-----------

Builds from commit db40311 on carry 754 spare cells in 26 groups, 81.9 um2 in all, so that a later fix can be made in the metal layers alone (*ECHIZEN-PIP specification*, Spare cells). Their instance names start with ``spare_``. Every input is tied by a tie cell of the same group and every output is left open, so they drive and load no net of the function and no clock net. They add no pin and no clock sink, and the scan chains keep the lengths above. They stand in the netlist view and the DEF, so keep them when your chip flow removes cells that drive nothing.

Power
-----

The supply pins are ``VDD`` and ``VSS``, each a set of straps on M8 and M9 that run across the core and end at its boundary, 2.16 um inside the die edge. The M8 straps are joined to the M9 straps inside the block. The chip grid must meet every M9 strap of both nets, because the block's IR analysis holds each rail at the supply on its M9 straps and counts nothing beyond them. You can meet the straps at their ends or from the layer above M9, which the LEF view leaves free.

=====  ==========  =====  =======  =====  ======  ===================  ===================  ===================
layer  direction   width  spacing  pitch  offset  ``VSS`` centres      ``VDD`` centres      extent
=====  ==========  =====  =======  =====  ======  ===================  ===================  ===================
M8     horizontal  1.6    1.0      10.8   2.0     y 4.16 to 90.56 um   y 6.76 to 93.16 um   x 2.16 to 196.94 um
M9     vertical    1.6    1.0      10.8   2.0     x 4.16 to 187.76 um  x 6.76 to 190.36 um  y 2.15 to 99.64 um
=====  ==========  =====  =======  =====  ======  ===================  ===================  ===================

Widths, spacings, pitches and offsets are in um. The offset is counted from the core's south-west corner to the centre of the first strap, which is ``VSS``. Each net has 9 straps on M8 and 18 on M9, and the LEF view lists each one.

The block's share of the IR drop is 3% of the supply on each rail, inside the block. The routed layout of release 2.1 drops 1.03% on ``VDD`` (7.2 mV) and 0.97% on ``VSS`` (6.8 mV), both at the output macro, as release 2.0 did, against 2.24% and 2.11% in release 1.3, because the gated register files draw less. The drop of the chip grid up to the M9 straps adds to this and must be budgeted at chip level.

Power at the workload of the testbench, in ``func`` mode at TT, is estimated at 47.1 mW in release 2.1 (run T), against 46.7 mW in release 2.0 and 107.1 mW in release 1.3. The standard cells take 17.7 mW of it, the twelve fetch-FIFO banks 3.3 mW and the output macro 1.1 mW from their typical Liberty views, and the clock gates 0.07 mW. The spare cells add only their leakage, since their inputs are tied. The analysis adds the customer's allocation of 2.0 mW for each fetch-FIFO macro and 1.0 mW for the output macro, 25 mW in all, on top of each macro's Liberty figure, so the macro figures hold both and are estimates. The activity comes from a simulation without cell delays, so glitch power is left out.

Every register-file port has its own clock gate in release 2.0 (*ECHIZEN-PIP specification*, Clock gating and power), and the views charge 1.345 pJ at each edge of a macro clock pin, so a bank's power follows its enable rate. A power analysis of the chip must therefore take the macro clock pins' activity from simulation or from the enable rates, not from the clock's frequency. At the workload, the banks' ports were enabled in 0.4% to 5.6% of their clock's cycles, the output macro's ``wclk`` in 17.9% and its ``rclk`` in 60.4% (``runs/gate_rates.rst``). These rates are those of the workload run, which includes bring-up and shows 12 active lines of 16. No run measured them over a whole frame. The gated registers (the fetch engines' frame settings, the status packet and the two configuration copies) load a few times a frame, so their clock pins are nearly idle. In shift mode ``scan_en`` opens every gate, and the register files are clocked at every shift edge.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed database into ``build/flow/final/``, next to the final DEF. It names every view as a target, so a view that the final stage did not write stops it. ``make check-views`` then compares the views with the DEF and with each other, and writes a row for each item below into ``build/flow/own/check_views.rows``. ``make own-checks`` runs it with the other own checks, and ``make signoff`` lists its misses in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 22 42

   * - view
     - file
     - made by
     - checked against it
   * - GDS
     - ``echizen_pip.gds``
     - the GDS merge of the final DEF with the cells' layouts
     - present and starting with a GDS header
   * - LEF
     - ``echizen_pip.lef``
     - the final stage (abstract)
     - size equal to the DEF's die area, the same signal pins with the same direction and layer, each pin inside the outline on the DEF's edge and at the DEF's place, and ``VDD`` (POWER) and ``VSS`` (GROUND) with the DEF's straps
   * - Liberty
     - ``echizen_pip_ss.lib``, ``echizen_pip_ff.lib``
     - the timing-view stage, one session for each corner
     - the same pins with the same direction at SS and FF, and the LEF's signal pins
   * - netlist
     - ``echizen_pip.v``
     - the final stage, without fill and taps
     - present and holding module ``echizen_pip``
   * - SPEF
     - ``echizen_pip_ss.spef``, ``echizen_pip_ff.spef``
     - the final stage (extraction)
     - the same nets in both
   * - SDC
     - ``echizen_pip_func.sdc``, ``echizen_pip_shift.sdc``
     - the final stage, from each mode's constraints as built
     - the clocks of the mode's constraints with their periods, propagated, and a delay or a bound on every signal port but the clock ports

Every file is also checked to be present and not empty.

The Liberty views time ``func`` mode at SS and at FF, with each corner's parasitics and without the port drivers of the constraints. The kit has one set of extraction rules, so the two SPEF files hold the same extraction, and the corner lies in the cell views. The SDC views carry the clocks with their uncertainty, the derates, the port delays, the exceptions, and the drivers and loads that the budgets assume. The drivers and loads stand in for the chip's, so you leave them out at chip level. ``shift`` also sets ``scan_en`` to 1. No skew group is scheduled, so neither carries a ``clk_core`` offset. Each port delay is given against the clock pin of one register inside the block, near the mean arrival of its domain (``-reference_pin``), so you prefix those pins with the block's instance path when you read the SDC at chip level.

The kit has no layout for the register-file macros, so the GDS holds them as empty abstracts, and DRC and LVS treat them as black boxes. The chip's GDS merge must do the same.

Estimates
---------

The register-file macros have only a typical timing view, so the block derates them by 10% each way. These figures are therefore estimates:

- the timing of every path into or out of the 13 macros (fetch-FIFO writes in ``clk_fab`` and reads in ``clk_core``, output-FIFO writes in ``clk_core`` and reads in ``clk_pix``), in the table below,
- the clock arrival at each macro clock pin, whose load comes from the typical view (the latest ``clk_core`` sink is such a pin),
- the macro power, and with it the total power and the IR drop.

The port paths do not pass through a macro, so the Liberty views' port timing rests on the cell libraries alone.

Timing by mode and corner
-------------------------

The figures below are the sign-off timing of release 2.6, the sign-off run of ``echizen_pip`` in run L6 of ``runs/release_2_6.rst`` (``make signoff`` with ``--record`` from one clean checkout of commit 761f0fe), at each corner with its own parasitics. ``make signoff`` writes the table with ``scripts/timing_table.py`` into ``build/flow/own/timing_table.rst``, and this is that file of run L6. Every path of every group meets its check, so no endpoint fails and every TNS is zero. The group ``path delay`` holds the bounded crossings and asynchronous inputs, which have no hold check. Paths through the register files are estimates, as the section above explains.

=====  ======  ==========  ==============  ===  =======  =============  ===  =======
mode   corner  group       setup WNS (ps)  TNS  failing  hold WNS (ps)  TNS  failing
=====  ======  ==========  ==============  ===  =======  =============  ===  =======
func   SS      clk_core    +42.0           0    0        +35.1          0    0
func   SS      clk_fab     +106.2          0    0        +38.4          0    0
func   SS      clk_pix     +1719.8         0    0        +57.8          0    0
func   SS      path delay  +290.4          0    0        -              -    -
func   TT      clk_core    +305.3          0    0        +23.2          0    0
func   TT      clk_fab     +258.7          0    0        +23.8          0    0
func   TT      clk_pix     +1787.7         0    0        +34.1          0    0
func   TT      path delay  +422.1          0    0        -              -    -
func   FF      clk_core    +449.8          0    0        +15.9          0    0
func   FF      clk_fab     +338.0          0    0        +13.6          0    0
func   FF      clk_pix     +1825.0         0    0        +18.2          0    0
func   FF      path delay  +439.2          0    0        -              -    -
shift  SS      scan_clk    +6154.0         0    0        +22.0          0    0
shift  TT      scan_clk    +6306.4         0    0        +20.1          0    0
shift  FF      scan_clk    +6386.4         0    0        +13.6          0    0
=====  ======  ==========  ==============  ===  =======  =============  ===  =======

func, setup at SS: u_unpack_gfx.gfx_px[19]$_DFFE_PP_ to u_rgb2ycc.red_products[1][19]$_DFF_P_, +42.0 ps

func, hold at FF: u_axi.fifo_wr_data[240]$_DFF_P_ to u_fifo_inset.g_bank[3].u_ram.u_macro, +13.6 ps

shift, setup at SS: m_axi_arready to u_axi.owed_zero$_SDFF_PP1_, +6154.0 ps

shift, hold at FF: u_axi.fifo_wr_data[240]$_DFF_P_ to u_fifo_inset.g_bank[3].u_ram.u_macro, +13.6 ps

The timing reports of each check stand in ``build/signoff/echizen_pip/timing``. The enables of the clock gates have their own path classes (*ECHIZEN-PIP specification*, Clock gating and power).

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the same block, with the same RTL, outline, pins, straps and macros, laid out for ``clk_core`` at 1200 MHz (833.3 ps, setup uncertainty 25 ps). ``clk_fab``, ``clk_pix``, ``scan_clk``, the port budgets and the reset lengths are those of the 1.0 GHz grade, and the sections above apply to it but for the figures below. Its level is ``echizen_pip_1200``, and ``make views GRADE=1200`` writes its hand-off views into ``build/flow_1200/final/`` under the same file names. ``make check-views GRADE=1200`` checks them as above. In its SDC views the bounds that derive from the ``clk_core`` period are 833.3 ps (the crossings bounded to ``clk_core``, the test pins and the scan outputs) and 416.7 ps (``rst_core_n``). The two grades' views are not interchangeable, because synthesis and layout differ.

The timing table in this section comes from release 2.6's run L6. The other figures come from release 2.1's whole run of ``make signoff GRADE=1200`` at commit 74b4a34, built from a clean checkout (run V), and its own checks (run W).

Timing by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off timing at each corner with its own parasitics, in ps: the file ``build/flow_1200/own/timing_table.rst`` that ``make signoff`` wrote with ``scripts/timing_table.py`` in the sign-off of ``echizen_pip_1200`` in run L6 of ``runs/release_2_6.rst`` (``make signoff`` with ``--record`` from one clean checkout of commit 761f0fe). No endpoint fails, so every TNS is zero.

=====  ======  ==========  ==============  ===  =======  =============  ===  =======
mode   corner  group       setup WNS (ps)  TNS  failing  hold WNS (ps)  TNS  failing
=====  ======  ==========  ==============  ===  =======  =============  ===  =======
func   SS      clk_core    +27.1           0    0        +35.7          0    0
func   SS      clk_fab     +120.9          0    0        +40.5          0    0
func   SS      clk_pix     +1678.0         0    0        +56.9          0    0
func   SS      path delay  +123.1          0    0        -              -    -
func   TT      clk_core    +246.5          0    0        +25.0          0    0
func   TT      clk_fab     +291.2          0    0        +25.3          0    0
func   TT      clk_pix     +1762.7         0    0        +33.7          0    0
func   TT      path delay  +311.3          0    0        -              -    -
func   FF      clk_core    +363.0          0    0        +16.3          0    0
func   FF      clk_fab     +366.2          0    0        +13.6          0    0
func   FF      clk_pix     +1811.0         0    0        +17.9          0    0
func   FF      path delay  +336.1          0    0        -              -    -
shift  SS      scan_clk    +6168.8         0    0        +35.7          0    0
shift  TT      scan_clk    +6338.4         0    0        +25.0          0    0
shift  FF      scan_clk    +6414.3         0    0        +13.6          0    0
=====  ======  ==========  ==============  ===  =======  =============  ===  =======

func, setup at SS: u_cfg.core_cfg[176]$_DFF_P_ to u_window.co[5]$_DFF_P_, +27.1 ps

func, hold at FF: u_axi.fifo_wr_data[184]$_DFF_P_ to u_fifo_inset.g_bank[2].u_ram.u_macro, +13.6 ps

shift, setup at SS: m_axi_arready to g_engine[1].u_engine.beats_left[4]$_SDFFE_PP0P_, +6168.8 ps

shift, hold at FF: u_axi.fifo_wr_data[184]$_DFF_P_ to u_fifo_inset.g_bank[2].u_ram.u_macro, +13.6 ps

Clocks
~~~~~~

The insertion delay from each clock pin to the block's sinks, from the clock report:

============  =================  ============  =================  ============
clock         latest sink at SS  spread at SS  latest sink at FF  spread at FF
============  =================  ============  =================  ============
``clk_core``  184.1 ps           18.9 ps       123.0 ps           16.2 ps
``clk_fab``   190.2 ps           17.8 ps       123.8 ps           16.2 ps
``clk_pix``   173.4 ps           8.1 ps        108.4 ps           6.8 ps
============  =================  ============  =================  ============

The mean ``clk_core`` register arrival is 174.5 ps at SS and 115.9 ps at FF. The limits are those of the 1.0 GHz grade, 350 ps at the latest sink and 80 ps of spread. In release 2.0 the ``clk_core`` spread was 61.6 ps at SS, because the gate of one graphics bank hung on a tree net whose other loads landed 36.6 ps late. The register-file gates now hang on feed buffers of their own, and the feed nets' other loads land at most 2.6 ps later than before the gates (own check ``feed_nets`` of run W, ``runs/clock_tree_feed.rst``).

Skew schedule
~~~~~~~~~~~~~

No ``clk_core`` skew group is scheduled in this grade either, so the grade's schedule file (``constraints/clk_core_skew_1200.tcl``) is empty and the views carry no offsets. Synthesis at the grade's period closed the classes that limit it, and none of them can take an offset that its neighbours pay for (*ECHIZEN-PIP specification*, Skew schedule). The bank ``rclk`` pins and the output FIFO's ``wclk`` arrive between -9.4 and +9.5 ps of the mean ``clk_core`` register arrival at SS and between -9.2 and +7.0 ps at FF (the path-class step of run W).

Power and IR drop
~~~~~~~~~~~~~~~~~

The sign-off power at the workload of the testbench, in ``func`` mode at TT, is 48.2 mW, against 48.0 mW in release 2.0 and 115.1 mW in release 1.3, and the static IR drop is 1.03% on ``VDD`` (7.2 mV) and 0.97% on ``VSS`` (6.8 mV), both at the output macro, within the 3% share. The workload runs ``clk_core`` at the grade's period (0.833 ns at the bench's 1 ps), so these figures hold the activity of 1.2 GHz. The standard cells and clock gates take 18.8 mW, the twelve banks 3.3 mW and the output macro 1.1 mW from their typical Liberty views, to which the analysis adds the 25 mW allocation as in the 1.0 GHz grade. The banks take the same power as at 1.0 GHz, because the workload enables them at the same edges. The straps are as in the 1.0 GHz grade.

Measured timing and power
-------------------------

Release 2.6's figures of the three levels, from run L6, are in the README's targets table and in ``runs/release_2_6.rst``. The figures of release 2.1 come from the whole runs of ``make signoff`` and ``make signoff GRADE=1200``, both with ``--record`` and from one clean checkout of commit 74b4a34: the sign-off runs (runs T and V) and the own checks of the same runs (runs U and W). Runs X and Y are ``signoff run --release`` of the two configurations on that build (``runs/release_2_1.rst``). Release 2.0's figures are those of runs N to Q at commit 33113ec (``runs/release_2_0.rst``). Paths through the register files, power and IR drop rest on the kit's typical-only register-file views and are estimates (see Estimates).

Targets of the 1.0 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  =====================  =======================  =======================  ======
target                                  limit                  release 2.0              release 2.1              runs
======================================  =====================  =======================  =======================  ======
setup at SS (func), worst               slack >= 0 at 1.0 GHz  +24.8 ps (clk_fab),      +42.7 ps (clk_core,      T
                                                               +36.3 ps clk_core        colour converter),
                                                                                        +185.4 ps clk_fab
setup at SS (shift, scan_clk 100 MHz)   slack >= 0             +6.07 ns                 +6.26 ns                 T
hold at SS, TT and FF, both modes       slack >= 0             +12.6 ps (FF, shift),    +14.4 ps (FF, both       T
                                                               +14.2 ps func            modes)
clock-gate enables, setup SS / hold FF  slack >= 0             +310.2 / +80.5 ps        +307.8 / +63.4 ps        U
                                                               (registers), +590.5 /    (registers), +435.5 /
                                                               +92.9 ps (macros)        +48.6 ps (macros)
insertion delay at the latest sink      at most 350 ps         200.6 ps clk_core,       208.6 ps clk_core,       U
                                                               211.5 clk_fab (SS)       214.5 clk_fab (SS)
skew outside scheduled groups           at most 80 ps          34.4 ps clk_core, 21.3   13.3 ps clk_core, 19.2   U
                                                               clk_fab (SS)             clk_fab (SS)
feed nets of the register-file gates    other loads at most    +11.7 ps after           +3.0 ps, 6 nets          U
                                        5 ps later             upsizing, 7 nets
clock slew at TT                        at most 60 ps          34.7 ps                  28.3 ps                  T
hold buffers                            under 10% of area      3.27%                    3.34%                    U
SLVT cells                              at most 35%            5.13%                    5.59%                    U
static IR drop per rail                 at most 3%             1.03% VDD, 0.97% VSS     1.03% VDD, 0.97% VSS     T
power (workload, TT)                    goal at most 60 mW     46.7 mW                  47.1 mW                  T
starting utilization, outline           53% to 55%, 2:1,       54.01%, 20,266 um2       54.01%, 54.44% with the  U
                                        frozen                                          spares, 20,266 um2
spare cells                             about 1% of the        none                     754 cells, 81.9 um2,     U
                                        standard-cell area                              0.99% of 8,291.6 um2
frame cycles (workload, 2160 lines)     at most 8,300,000      8,298,720                8,298,720 (bench and     T, U
                                                                                        whole frame)
whole-frame run                         at most 2,700 s        4,760 s                  96 s                     U
size                                    about 50,000 cells     52,824 placed, 44,954    54,009 placed (754       T
                                                               synthesized              spares), 44,954
                                                                                        synthesized
wire length                             none                   309,057 um               317,942 um               T
DRC, LVS, routing, 13 macros            clean                  clean                    clean                    T
bench, coverage, mutants                all pass, 90%          12 of 12, 99.3% lines,   12 of 12, 99.3% lines,   T
                                                               98.8% branches, 93.3%    98.8% branches, 93.3%
                                                               and 90% mutants          and 90% mutants
faults of the read error counts         all caught             18 of 18, one by a       18 of 18, all by the     T
                                                               directed own run         bench
own checks                              all met                83 of 83                 90 of 90                 U
======================================  =====================  =======================  =======================  ======

Targets of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  =====================  =======================  =======================  ======
target                                  limit                  release 2.0              release 2.1              runs
======================================  =====================  =======================  =======================  ======
setup at SS (func), worst               slack >= 0 at 1.2 GHz  +32.3 ps (clk_core,      +35.9 ps (clk_core,      V
                                        (833.3 ps, 25 ps)      window)                  window)
setup at SS (shift, scan_clk 100 MHz)   slack >= 0             +6.12 ns                 +6.16 ns                 V
hold at SS, TT and FF, both modes       slack >= 0             +14.5 ps (FF)            +12.8 ps (FF, shift),    V
                                                                                        +13.4 ps func
clock-gate enables, setup SS / hold FF  slack >= 0             +252.4 / +86.4 ps        +250.9 / +84.9 ps        W
                                                               (registers), +383.0 /    (registers), +419.6 /
                                                               +75.8 ps (macros)        +74.6 ps (macros)
insertion delay at the latest sink      at most 350 ps         224.0 ps clk_core,       184.1 ps clk_core,       W
                                                               205.2 clk_fab (SS)       190.2 clk_fab (SS)
skew outside scheduled groups           at most 80 ps          61.6 ps clk_core, 29.5   18.9 ps clk_core, 17.8   W
                                                               clk_fab (SS)             clk_fab (SS)
feed nets of the register-file gates    other loads at most    +36.6 ps after           +2.6 ps, 3 nets          W
                                        5 ps later             upsizing, 8 nets
clock slew at TT                        at most 60 ps          30.3 ps                  30.0 ps                  V
hold buffers                            under 10% of area      3.57%                    3.28%                    W
SLVT cells                              at most 35%            7.06%                    7.92%                    W
static IR drop per rail                 at most 3%             1.03% VDD, 0.97% VSS     1.03% VDD, 0.97% VSS     V
power (workload, TT)                    goal at most 66 mW     48.0 mW                  48.2 mW                  V
starting utilization, outline           53% to 55%, 2:1,       54.11%, 20,266 um2       54.11%, 54.54% with the  W
                                        frozen                                          spares, 20,266 um2
spare cells                             about 1% of the        none                     754 cells, 81.9 um2,     W
                                        standard-cell area                              0.99% of 8,281.1 um2
frame cycles (workload, 2160 lines)     at most 8,300,000      8,298,720                8,298,720 (bench and     V, W
                                                                                        whole frame)
whole-frame run                         at most 2,700 s        4,975 s                  73 s                     W
size                                    about 50,000 cells     53,625 placed, 45,248    53,836 placed (754       V
                                                               synthesized              spares), 45,248
                                                                                        synthesized
wire length                             none                   311,324 um               318,302 um               V
DRC, LVS, routing, 13 macros            clean                  clean                    clean                    V
bench, coverage, mutants                all pass, 90%          12 of 12 at 0.833 ns,    12 of 12 at 0.833 ns,    V
                                                               99.3% lines, 98.8%       99.3% lines, 98.8%
                                                               branches, 93.3% and      branches, 93.3% and
                                                               90% mutants              90% mutants
faults of the read error counts         all caught             18 of 18, one by a       18 of 18, all by the     V
                                                               directed own run         bench
own checks                              all met                83 of 83                 87 of 87                 W
======================================  =====================  =======================  =======================  ======

The own checks of release 2.1 count 90 items at 1.0 GHz and 87 at 1.2 GHz because they hold each feed net of the register-file gates as an item, six and three.

Power by part
~~~~~~~~~~~~~

Sign-off power at the workload, ``func`` mode at TT, in mW, by part, from the power reports of runs N and P (release 2.0) and T and V (release 2.1). The goals are the project's own.

======================================  ====================  ====================  ====================  ====================
part                                    1.0 GHz, release 2.0  1.0 GHz, release 2.1  1.2 GHz, release 2.0  1.2 GHz, release 2.1
======================================  ====================  ====================  ====================  ====================
standard cells, clock gates included    17.2                  17.7                  18.6                  18.8
twelve fetch-FIFO banks                 3.3                   3.3                   3.3                   3.3
output macro                            1.1                   1.1                   1.1                   1.1
allocation of the 13 macros             25.0                  25.0                  25.0                  25.0
total (``power_mw``)                    46.7                  47.1                  48.0                  48.2
goal                                    at most 60            at most 60            at most 66            at most 66
======================================  ====================  ====================  ====================  ====================

Timing tables
~~~~~~~~~~~~~

``make signoff`` writes the table of its own sign-off run into ``build/flow/own/timing_table.rst`` (``build/flow_1200/own/`` for the 1.2 GHz grade) with ``scripts/timing_table.py``. The release 2.1 tables in Timing by mode and corner (run T) and in The 1.2 GHz grade, Timing by mode and corner (run V), are those files, copied whole before the release runs. Their headers say "with uncommitted changes" because the ``--record`` of the same run had just rewritten ``runs/signoff.csv``.

Release 2.0's tables, which ``scripts/timing_table.py`` wrote again from the timing reports of runs N and P, are in ``runs/release_2_0.rst``, Timing by mode and corner.

Release 2.2 timing
------------------

The ECO levels retired in release 2.4; their tables stand here as release 2.2's record. Release 2.2's ECO levels were timed by the sign-off runs Z1 and Z2 of ``runs/release_2_2.rst``, on
the ECO layouts. ``make metal-eco-signoff-run`` writes each table into the ECO folder's
``own/timing_table.rst``. The chain script copied them out after each run, and they stand here whole.

1.0 GHz, run Z1:

.. Generated by scripts/timing_table.py from the timing reports of the sign-off run in
   build/signoff/echizen_pip_metal_eco, verdict PASS, report written 2026-12-27 00:27 UTC, at commit 6da3fc9 with uncommitted changes.

=====  ======  ==========  ==============  ===  =======  =============  ===  =======
mode   corner  group       setup WNS (ps)  TNS  failing  hold WNS (ps)  TNS  failing
=====  ======  ==========  ==============  ===  =======  =============  ===  =======
func   SS      clk_core    +42.7           0    0        +38.9          0    0
func   SS      clk_fab     +138.7          0    0        +38.8          0    0
func   SS      clk_pix     +1702.5         0    0        +44.3          0    0
func   SS      path delay  +311.6          0    0        -              -    -
func   TT      clk_core    +313.5          0    0        +25.1          0    0
func   TT      clk_fab     +285.4          0    0        +25.1          0    0
func   TT      clk_pix     +1777.1         0    0        +29.0          0    0
func   TT      path delay  +381.0          0    0        -              -    -
func   FF      clk_core    +458.1          0    0        +16.2          0    0
func   FF      clk_fab     +363.8          0    0        +14.4          0    0
func   FF      clk_pix     +1819.0         0    0        +17.6          0    0
func   FF      path delay  +411.2          0    0        -              -    -
shift  SS      scan_clk    +6252.4         0    0        +38.8          0    0
shift  TT      scan_clk    +6379.0         0    0        +25.1          0    0
shift  FF      scan_clk    +6442.3         0    0        +14.4          0    0
=====  ======  ==========  ==============  ===  =======  =============  ===  =======

func, setup at SS: u_cfg.core_cfg[129]$_DFF_P_ to u_rgb2ycc.red_products[0][19]$_DFF_P_, +42.7 ps

func, hold at FF: u_axi.fifo_wr_data[44]$_DFF_P_ to u_fifo_inset.g_bank[0].u_ram.u_macro, +14.4 ps

shift, setup at SS: u_status.beat[0]$_SDFFE_PP0P_ to m_axis_stat_tdata[34], +6252.4 ps

shift, hold at FF: u_axi.fifo_wr_data[44]$_DFF_P_ to u_fifo_inset.g_bank[0].u_ram.u_macro, +14.4 ps

1.2 GHz, run Z2:

.. Generated by scripts/timing_table.py from the timing reports of the sign-off run in
   build/signoff/echizen_pip_1200_metal_eco, verdict PASS, report written 2026-12-27 01:17 UTC, at commit 6da3fc9 with uncommitted changes.

=====  ======  ==========  ==============  ===  =======  =============  ===  =======
mode   corner  group       setup WNS (ps)  TNS  failing  hold WNS (ps)  TNS  failing
=====  ======  ==========  ==============  ===  =======  =============  ===  =======
func   SS      clk_core    +35.9           0    0        +37.3          0    0
func   SS      clk_fab     +111.7          0    0        +37.2          0    0
func   SS      clk_pix     +1654.2         0    0        +56.7          0    0
func   SS      path delay  +158.1          0    0        -              -    -
func   TT      clk_core    +245.6          0    0        +24.0          0    0
func   TT      clk_fab     +258.6          0    0        +24.5          0    0
func   TT      clk_pix     +1746.0         0    0        +32.3          0    0
func   TT      path delay  +311.5          0    0        -              -    -
func   FF      clk_core    +355.8          0    0        +15.7          0    0
func   FF      clk_fab     +340.5          0    0        +13.7          0    0
func   FF      clk_pix     +1796.8         0    0        +17.0          0    0
func   FF      path delay  +337.9          0    0        -              -    -
shift  SS      scan_clk    +6160.3         0    0        +37.2          0    0
shift  TT      scan_clk    +6308.9         0    0        +24.0          0    0
shift  FF      scan_clk    +6388.2         0    0        +12.8          0    0
=====  ======  ==========  ==============  ===  =======  =============  ===  =======

func, setup at SS: u_cfg.core_cfg[182]$_DFF_P_ to u_window.co[8]$_DFF_P_, +35.9 ps

func, hold at FF: m_axi_rdata[201] to u_axi.fifo_wr_data[201]$_DFF_P_, +13.7 ps

shift, setup at SS: m_axi_arready to u_axi.owed_zero$_SDFF_PP1_, +6160.3 ps

shift, hold at FF: dec1_push_base[11] to u_dec1.push_base[11]$_DFFE_PP_, +12.8 ps

The compact derivative
----------------------

Level ``echizen_pip_compact`` is the block's function, the discarded-packet flag included,
at 1.0 GHz in a die of 185.922 x 95.310 um (17,720.2 um2) instead of 199.098 x 101.790 um. Its ports,
budgets, clocks, resets, modes, test pins and hand-off views are those of the 1.0 GHz grade, and so is
every limit; its starting utilization is 62% instead of 54%. ``make views DERIVATIVE=compact`` writes its
views into ``build/flow_compact/final`` (*ECHIZEN-PIP specification*, Compact derivative).

Ports by edge
~~~~~~~~~~~~~

The pins lie on the released edges and layers, in the released order along each edge, each at the
place in its region that it has in the released floorplan. The regions shrink with the edges
(run C2, ``runs/compact_floorplan.rst``):

======  =================================================  =====  ====================  ====
edge    ports, west to east or south to north              layer  span (pin centres)    pins
======  =================================================  =====  ====================  ====
north   ``s_axis_cfg_`` and ``m_axis_stat_``, interleaved  M5     x 22.43 to 48.54 um   134
north   ``clk_fab``                                        M5     x 50.56 um            1
north   ``m_axi_``                                         M5     x 52.57 to 161.72 um  320
east    ``pix_``                                           M4     y 4.24 to 18.11 um    63
east    ``clk_pix``                                        M4     y 34.33 um            1
west    ``dec1_``                                          M4     y 33.52 to 47.63 um   148
west    ``dec0_``                                          M4     y 47.72 to 86.56 um   148
south   ``clk_core``                                       M5     x 6.01 um             1
south   resets, ``scan_en``, ``test_mode``, scan ports     M5     x 12.01 to 62.65 um   21
======  =================================================  =====  ====================  ====

The distances that the port budgets see, from each pin to the register or macro pin at the other end
of its worst path at SS, and the worst slack of each group, against release 2.1's 1.0 GHz layout
(``make port-distances``; run C2 and its rebuild B1, whose DEF equals release 2.1's):

==========================  ====  ==================================  ==================================
group                       pins  release 2.1: mean, largest, slack   compact: mean, largest, slack
==========================  ====  ==================================  ==================================
``m_axi_`` inputs           263   5.7 um, 60.3 um, +210.0 ps          6.6 um, 61.8 um, +95.4 ps
``m_axi_`` outputs          57    13.6 um, 46.4 um, +380.5 ps         16.2 um, 46.6 um, +352.6 ps
``s_axis_cfg_`` inputs      66    18.4 um, 136.0 um, +364.4 ps        17.1 um, 66.5 um, +355.0 ps
``m_axis_stat_`` outputs    66    18.1 um, 31.6 um, +206.9 ps         21.6 um, 31.5 um, +176.3 ps
``pix_`` outputs            63    12.7 um, 51.3 um, +1,685.4 ps       20.2 um, 127.9 um, +1,639.8 ps
==========================  ====  ==================================  ==================================

The worst input path, from ``m_axi_arready``, keeps +95.4 ps of its 652.5 ps share in the layout
tool's timing (+105.5 ps in the sign-off timing of run R1). The budgets of *Interface timing* hold
unchanged.

Gains and costs against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's 1.0 GHz layout (runs T and U of ``runs/release_2_1.rst``, and its rebuild B1, whose DEF
equals it, for the figures that those runs did not print) against release 2.3's derivative (runs R1
and R2 of ``runs/release_2_3.rst``, and C1 for the global route):

======================================  ==============================  ==============================
figure                                  release 2.1, 1.0 GHz            compact derivative
======================================  ==============================  ==============================
die area, core area                     20,266.2 um2, 18,985.0 um2      17,720.2 um2 (-12.6%),
                                                                        16,524.0 um2 (-13.0%)
starting utilization, with spares       54.01%, 54.44%                  61.85%, 62.34%
placed cells, standard-cell area        54,009, 8,291.6 um2             54,241, 8,309.5 um2
hold buffers                            3,550, 277.2 um2 (3.34%)        3,768, 301.5 um2 (3.63%)
wire length, vias                       317,942 um, 492,004             312,375 um (-1.8%), 498,479
global route: overflow, most used       1 edge with free tracks,        1 edge with free tracks,
layer                                   M6 at 34.5%                     M6 at 39.5%
setup WNS func SS / TT / FF             +42.7 / +313.5 / +394.7 ps      +55.8 / +267.7 / +355.6 ps
hold WNS func SS / TT / FF              +38.9 / +25.1 / +14.4 ps        +37.3 / +24.4 / +14.1 ps
setup WNS shift SS / TT / FF            +6,259.6 / +6,379.5 /           +6,154.8 / +6,315.3 /
                                        +6,442.1 ps                     +6,403.6 ps
hold WNS shift SS / TT / FF             +38.9 / +25.1 / +14.4 ps        +37.3 / +24.4 / +14.1 ps
latest sink / skew at SS, ``clk_core``  208.6 / 13.3 ps                 185.1 / 17.7 ps
latest sink / skew at SS, ``clk_fab``   214.5 / 19.2 ps                 189.1 / 18.1 ps
latest sink / skew at SS, ``clk_pix``   187.9 / 4.1 ps                  175.0 / 10.5 ps
clock slew at TT                        28.3 ps                         34.5 ps
power at the workload, TT               47.1 mW                         47.0 mW
IR drop ``VDD`` / ``VSS``               1.03% / 0.97%                   1.06% / 0.98%
SLVT cells                              5.59%                           7.41%
spare cells                             754, 81.88 um2, 0.99%           754, 81.88 um2, 0.99%
======================================  ==============================  ==============================

The setup WNS at TT and FF, and that of ``clk_fab`` at SS (+105.5 ps against +185.4 ps), fell where
the worst path is the ``m_axi_arready`` input. The ``clk_core`` paths, which set the grade, gained
13.1 ps at SS, and the trees are 12 to 25 ps shorter. The cost is in the SLVT share, the hold buffers
and the clock slew, each well inside its limit.

Timing by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off timing of the derivative, the sign-off run of ``echizen_pip_compact`` in run L6 of ``runs/release_2_6.rst`` (``make signoff`` with ``--record`` from one clean checkout of commit 761f0fe), at each corner with its own parasitics, from the timing table that ``make signoff`` writes into ``build/flow_compact/own/timing_table.rst``. Every path meets its check. Paths through the register files are estimates, as for the grades.

=====  ======  ==========  ==============  ===  =======  =============  ===  =======
mode   corner  group       setup WNS (ps)  TNS  failing  hold WNS (ps)  TNS  failing
=====  ======  ==========  ==============  ===  =======  =============  ===  =======
func   SS      clk_core    +36.1           0    0        +36.2          0    0
func   SS      clk_fab     +129.0          0    0        +36.8          0    0
func   SS      clk_pix     +1717.1         0    0        +51.3          0    0
func   SS      path delay  +270.9          0    0        -              -    -
func   TT      clk_core    +307.9          0    0        +23.5          0    0
func   TT      clk_fab     +280.9          0    0        +24.0          0    0
func   TT      clk_pix     +1786.3         0    0        +29.8          0    0
func   TT      path delay  +391.3          0    0        -              -    -
func   FF      clk_core    +448.9          0    0        +15.9          0    0
func   FF      clk_fab     +356.1          0    0        +15.0          0    0
func   FF      clk_pix     +1824.3         0    0        +18.2          0    0
func   FF      path delay  +418.7          0    0        -              -    -
shift  SS      scan_clk    +6184.6         0    0        +36.2          0    0
shift  TT      scan_clk    +6328.2         0    0        +23.5          0    0
shift  FF      scan_clk    +6403.3         0    0        +14.7          0    0
=====  ======  ==========  ==============  ===  =======  =============  ===  =======

func, setup at SS: u_cfg.core_cfg[179]$_DFF_P_ to u_window.co[1]$_DFF_P_, +36.1 ps

func, hold at FF: u_axi.fifo_wr_data[35]$_DFF_P_ to u_fifo_gfx.g_bank[0].u_ram.u_macro, +15.0 ps

shift, setup at SS: m_axi_arready to u_axi.owed_zero$_SDFF_PP1_, +6184.6 ps

shift, hold at FF: dec1_push_base[25] to u_dec1.push_base[25]$_DFFE_PP_, +14.7 ps

Releases
--------

Release 2.6 holds the layouts that one ``make signoff`` with ``--record`` built from one clean checkout
of commit 761f0fe (run L6, ``runs/release_2_6.rst``), and all three levels ended SIGNOFF PASS with every
own item met. Its sources change one thing against release 2.5: the core takes a snapshot of each
frame's status figures at the vsync event, keeps it through ``rst_core_n`` and sends it two clk_core
cycles later, so that the snapshot never changes while ``status`` takes it. *ECHIZEN-PIP interface*,
Status stream, holds as before: 0 and 0 for a ``rst_core_n`` that begins up to 2 ns after the event's
clk_pix edge, and the frame's own figures from 6 ns. The 1.2 GHz grade's starting utilization with its
spare cells is 54.94%, within 54% within one point. Nothing changes at the ports, and every level keeps
release 2.1's pin places.

Release 2.5 holds the layouts that ``make signoff`` with ``--record`` built from one clean checkout
of commit 25ba308 (run L5, ``runs/release_2_5.rst``). It is not signed off: L5 failed in its faults
check and missed the 1.2 GHz grade's starting utilization with the spare cells (55.11%), and the
sign-off runs F1 to F3 that ended SIGNOFF PASS were the sign-off command at commit bee6e3e on copies of
L5's layouts. Its sources mend three
faults against *ECHIZEN-PIP interface*: the read pointers move to a frame's marks as soon as every
plane has marked it, so the frame after a frame without active lines fetches ahead, a frame's status
packet carries its own figures or 0 and 0 by one rule across a ``rst_core_n``, and a core in reset no
longer makes status packets wait 4,096 clk_fab cycles. ``pix_issue`` gains a synchronizer of the
display side's reset flag, and ``cfg_regs`` passes the core's reset flag to ``status``. Nothing changes
at the ports, and every level keeps release 2.1's pin places. The interface's figures hold: at most
8,300,000 active cycles a 3840x2160 frame (8,298,720 in the workload), 13 cycles from read address to
the output FIFO, and the least ``LINE_LEAD`` of 8 (7 in the 1.2 GHz grade). In a scratch run of the bench (run M7, one
seed) with all three planes at clk_pix 297 MHz, eight frames were whole at leads 8 and 7 and showed
``FILL_COLOR`` at 7 and 6.

Release 2.4 holds the layouts that one ``make signoff`` with ``--record`` built from one clean
checkout of commit 5f68bdf (run L4, ``runs/release_2_4.rst``), and all three levels ended SIGNOFF
PASS with every own item met. Its sources mend four faults against *ECHIZEN-PIP interface*: each
frame's reads start at the frame's own first beat in the fetch FIFOs, a push counts at a vsync event
only if its ``push_ack`` rises before the edge that ends the event's cycle, the window unit ignores
bit 0 of the inset's ``win_x`` and ``win_w``, and the display loads its settings copy only in
vertical blanking, apart from the core's copy, also while a restart lasts. The discarded-packet
flag is in the sources, every level is laid out anew from them (``echizen_pip``, ``echizen_pip_1200`` and ``echizen_pip_compact``),
and the metal ECO levels retire. Every level places its pins at release 2.1's places from
``flow/pin_order.tsv``, so the grades stay pin-compatible with release 2.1, and the derivative's
frozen ``pin_order`` check passed against the 1.0 GHz level. The interface's figures hold: at most
8,300,000 active cycles a 3840x2160 frame (8,298,720 in the workload) and 13 cycles from read address
to the output FIFO. The commits after 5f68bdf change only the bench, the faults file, documents and
records. The hand-off views are those of ``make views`` on that build. ``signoff run --release`` of each grade
at commit 17be9a4 on that build (runs R2 and R3) ended SIGNOFF PASS with 30 checks passed.

Release 2.3, commit 4843382, adds the compact derivative ``echizen_pip_compact`` (see The compact
derivative), built from one clean checkout of that commit by ``make signoff DERIVATIVE=compact`` with
``--record`` and judged by ``signoff run --release`` of its configuration (``runs/release_2_3.rst``).
The same checkout rebuilt both released grades' base layouts and their metal ECOs, and the base DEFs
have release 2.1's checksums, so the released levels' hand-off views stand as released. The commits
after 4843382 change only documents and records.

Release 2.2, commit 6da3fc9, adds the discarded-packet flag to both grades as a metal-only fix on
the spares of release 2.1's layouts (see Discarded configuration packets). Every cell and the fill
stay in place, and the fix rewires 14 spares of one group and reroutes 27 nets in each grade, which changes M1 to M7 and V1 to V6. Its hand-off views come from the ECO layouts.

Release 2.0 is the second revision. It gates each register-file port's clock by its enable and the clocks of the fetch engines' and status packet's registers, which halves the power at the workload. Release 2.1 rebuilds that revision in both grades on the frozen outline, with 754 spare cells in the base layers for metal-only fixes and the register-file gates fed from clock buffers of their own, which brings the 1.2 GHz grade's ``clk_core`` skew back under 20 ps.

Release 2.1 is commit 74b4a34. It holds both grades, built from one clean checkout of that commit by ``make signoff`` and then ``make signoff GRADE=1200``, both with ``--record``, and judged by ``signoff run --release`` of each configuration, one run after the other (``runs/release_2_1.rst``). The exit status of every run was recorded. Both release runs (X and Y) ended SIGNOFF PASS with 30 checks passed. The hand-off views come from ``make views`` and ``make views GRADE=1200`` on that build. CI (``.ci/run``) passed at that commit from a clean clone with an empty ``HOME`` in 859 s, on three cores beside the 1.0 GHz run. The commits after it up to the release record (commit 9355df8) change only documents and records.

Release 2.0 is commit 33113ec (``runs/release_2_0.rst``). RTL freeze of revision 2 is declared at commit e2c72a2, the last RTL change of this revision. Its RTL changes beyond the fold of release 1.3's patches are the clock gates of commit e243d08, with their reason from release 1.3's power report, and commit e2c72a2, which instantiates the register-file gate in the RVT flavour that the kit's cell models cover.

Release 1.3 is commit ee9a173 (``runs/release_1_3.rst``). That commit rebuilds release 1.3 and its ECO flow: the ECO levels ``echizen_pip_eco`` and ``echizen_pip_1200_eco`` on release 1.2's routed layout, with the patches and stage scripts in its ``eco/``. Release 2.0 took those patches into the sources and retired the ECO levels. Release 1.2 is commit 37e1bc4 (``runs/release_1_2.rst``), release 1.1 commit 9624f9d (``runs/release_1_1.rst``) and release 1.0 commit 38bac43 (``runs/release.rst``).

Release 2.1 status
~~~~~~~~~~~~~~~~~~

Both grades of release 2.1 are signed off.

- 1.0 GHz, closed: the sign-off run in ``make signoff`` at commit 74b4a34 (run T) ended SIGNOFF PASS with 29 checks passed and five not applicable (among them record, which that run wrote). All 90 items of the own checks were met (run U), the whole frame and the four-state runs among them, and ``make signoff`` exited 0. The release run (X) ended SIGNOFF PASS with 30 checks passed, the record (17 of 17) among them, and exited 0. Power at the workload is 47.1 mW against the goal of 60 mW.
- 1.2 GHz, closed: the sign-off run in ``make signoff GRADE=1200`` at commit 74b4a34 (run V) ended SIGNOFF PASS with 29 checks passed and five not applicable. All 87 items of the own checks were met (run W), the whole frame at 0.833 ns among them, and ``make signoff`` exited 0. The release run (Y) ended SIGNOFF PASS with 30 checks passed, the record (17 of 17) among them, and exited 0. Power at the workload is 48.2 mW against the goal of 66 mW.
- The register-file gates now hang on feed buffers of their own (``runs/clock_tree_feed.rst``). The 1.2 GHz grade's ``clk_core`` skew at SS fell from 61.6 ps to 18.9 ps, and the 1.0 GHz grade's from 34.4 ps to 13.3 ps. No feed net's other loads land more than 3.0 ps later than before the gates.
- 754 spare cells in 26 groups (81.9 um2, 0.99% of the standard-cell area) sit locked in the base layers for metal-only fixes, two spare flops a group among them (*ECHIZEN-PIP specification*, Spare cells). They take the starting utilization from 54.01% to 54.44% at 1.0 GHz and from 54.11% to 54.54% at 1.2 GHz. With them, the layout's wire length grew by 2.9% and 2.2%, past the record's 2% band, and the ``--record`` of runs T and V wrote the new record that the release runs compared.
- The whole-frame run takes 96 s at 1.0 GHz and 73 s at 1.2 GHz, from 4,760 s and 4,975 s. The kit's clock-gate models kept the simulator at its slow pace, and the run now uses the bench's own two-state models of the two gate cells, with the same logs (``runs/whole_frame_speed.rst``). Its limit is 900 s.
- The bench's ``resets`` run now holds an error beat over the edge at which the synchronized fabric reset asserts, so the bench catches the missing reset of ``error_beat`` (fault ``beatnoreset``), and all 18 faults are caught by the bench in both grades. ``make read-error-reset`` stays as an own check.
- The one list of open items is ``signoff/pending``, which is empty at release 2.1. ``make signoff`` removes the file when no item is open.
- The outline is frozen in ``flow/settings.tcl`` (3,607 sites by 361 rows). RTL freeze of revision 2 is declared at commit e2c72a2, and release 2.1 changes no RTL.

Left open or unchecked in both grades:

- In the rtl check, 289 (1.0 GHz) and 288 (1.2 GHz) of 35,868 compare points rest on random runs, which found no difference, and not on a proof, as 294 and 290 did in release 2.0.
- The drc check runs its deck on 44 of the die's 220 windows and does not say which.
- Four mutants survive within the bars in each grade, the same four as in release 1.2 (*ECHIZEN-PIP verification*).
- Register-file timing, power and IR drop are estimates, because the kit's register-file views are typical only.
- No metal-only fix has been made with the spares, so the fix procedure and its frozen check in *ECHIZEN-PIP specification*, Metal-only fixes, have not been run.
- The whole-frame run's gate models suit two-state simulation only, and the kit's models still serve every other simulation.
- For a later ECO: the routed hold repair of release 1.3's ECO padded about 125 buffers at start ends to mend three ends that missed, because that stage's timing read a few ps below the sign-off run's. An ECO's repair should aim only at the ends that the sign-off timing misses.

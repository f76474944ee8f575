ECHIZEN-PIP integration
=======================

ECHIZEN-PIP is delivered as one hard block, ``echizen_pip``, for ASAP7 at 1.0 GHz. It is flat, holds its 13 SRAM macros inside, and has a 2:1 outline, wide east to west, with a die of 199.10 x 101.79 um and a core of 194.78 x 97.47 um in the build of commit c059510. The outline is computed from the synthesized netlist of the frozen RTL, as *ECHIZEN-PIP specification*, Floorplan, describes. Signals use M1 to M7, and the block's supply pins are its M8 and M9 straps. The function of every port is given in *ECHIZEN-PIP interface*.

Ports by edge
-------------

=======  ====================================================  ===========  =====
edge     ports                                                 clock        pins
=======  ====================================================  ===========  =====
north    ``m_axi_`` AXI4 read master (AR and R only)           ``clk_fab``  320
north    ``s_axis_cfg_`` configuration stream                  ``clk_fab``  67
north    ``m_axis_stat_`` status stream                        ``clk_fab``  67
north    ``clk_fab``, beside ``m_axi_``                                     1
east     ``pix_`` pixel output to the display back end         ``clk_pix``  63
east     ``clk_pix``, beside ``pix_``                                       1
west     ``dec0_``, ``dec1_`` decoder handshakes               none         296
south    ``clk_core``, at the southwest corner                              1
south    ``rst_core_n``, ``rst_fab_n``, ``rst_pix_n``          none         3
south    ``scan_en``, ``test_mode``, ``scan_in[7:0]``,         none         18
         ``scan_out[7:0]``
=======  ====================================================  ===========  =====

``m_axi_`` sits above the fetch FIFOs in the east two thirds of the north edge, and the two streams sit in its west third. The AXI pins face the fabric router, which is one channel away.

Clocks
------

=============  =========  ==================  ================================
port           frequency  source              in shift mode
=============  =========  ==================  ================================
``clk_core``   1000 MHz   video PLL           ``scan_clk``, 100 MHz
``clk_fab``    800 MHz    fabric              ``scan_clk``, 100 MHz
``clk_pix``    297 MHz    display PLL         ``scan_clk``, 100 MHz
=============  =========  ==================  ================================

The three functional clocks are asynchronous to each other, and the block synchronizes the crossings between them. Inside the block, insertion delay is at most 350 ps at the latest sink of each clock. The Liberty view carries the port timing with the insertion included, so you balance the chip's clock trees against it rather than against a figure on this page.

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

The resets may be asserted and released in any order and may overlap. A reset of one domain alone, at any time, restarts the frame in all three, and the display keeps its timing and shows ``FILL_COLOR`` meanwhile. At power-up you hold all three low with their clocks running for at least their minimum lengths and then release them in any order. Video returns at the first vsync event after the last reset has ended and the restart has finished, and the status packet of that frame has its restart flag set.

``rst_fab_n`` must also reset the fabric side of the AXI port and the agents of both streams, so that no AXI transfer and no stream packet is outstanding when it ends. The decoders need not be reset with it, because the decoder ports finish a handshake that the reset cut.

The reset synchronizers have no test bypass. Their flops are scan flops, so the tester sets the synchronized resets through the scan chains. ``test_mode`` is reserved for the tester and drives no logic.

Interface timing
----------------

Each external delay is the time outside the block, counted from the mean arrival of the domain's clock at the block's registers, in ``func`` mode. The block's share is the period less the setup uncertainty and the external delay.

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
   * - scan and test ports in ``func``
     - none
     - at most 1,000 ps
     - at most 1,000 ps
     -
     - this specification

The ``s_axis_cfg_tready`` output takes the same split as the data because the stream's sender registers it. The status stream takes the split of the configuration stream because its sink is the configuration agent beside it. The decoder handshakes are four-phase with bundled data held from request to acknowledge, so they need only a bound of one ``clk_fab`` period less its uncertainty and no hold check. A reset wire is bounded to half a period of its domain.

In ``shift`` mode the tester drives and strobes every pin other than the clocks at 3,000 ps, 30% of the 10 ns shift period.

Scan
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and ``scan_clk`` drives all three clock ports. In ``func`` mode you hold both at 0. There are eight chains, from ``scan_in[n]`` to ``scan_out[n]``. Each chain lies inside one clock domain, and the chains of a domain are balanced within 10% of each other. Each flop's output is QN, so a chain inverts the shifted data once per flop. The chain lengths and their parity are reported when the chains are stitched and are recorded with the first stitched run.

Power
-----

The supply pins are the block's M8 and M9 straps (VDD and VSS), which you meet with the chip grid at the die edge. The block's IR analysis feeds each rail only at the ends of its top straps and allows a static drop of 3% of the supply inside the block. The chip grid's drop up to the strap ends adds to it and must be budgeted at chip level.

For the analysis each fetch-FIFO macro counts 2.0 mW and the output macro 1.0 mW, 25 mW for the 13 macros. These are the customer's allocations, not characterised figures. The standard cells are counted at the activity of the testbench's workload run.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed database into ``build/flow/final/``.

=========  =================================================================  ==================
view       contents                                                           corners
=========  =================================================================  ==================
GDS        the routed layout, with the 13 macros as abstracts                 none
LEF        outline, pins, obstructions and the M8 and M9 supply pins          none
Liberty    port timing of ``func`` mode, clock insertion included             SS and FF
netlist    the routed netlist with scan stitched                              none
SPEF       parasitics of the routed design                                    RC max and RC min
SDC        both modes, with the ``clk_core`` skew schedule                    none
=========  =================================================================  ==================

The kit has no layout for the SRAM macros, so the GDS holds them as empty abstracts, and DRC and LVS treat them as black boxes. The chip's GDS merge must do the same.

Estimates
---------

The SRAM macros have only a typical timing view, so the block derates them by 10% each way. Timing on every path into or out of the 13 macros (fetch-FIFO writes and reads, output-FIFO writes and reads) is therefore an estimate, and so are the skew offsets that rest on those paths. The port paths do not pass through a macro. The macro power is the allocation above.

Nothing has been run at the time of writing. Measured figures go into the targets table of the repository's front page and the run table as the runs are made.

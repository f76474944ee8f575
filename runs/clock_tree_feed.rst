Feed nets of the register-file gates
====================================

Release 2.0 left the 1.2 GHz grade's ``clk_core`` skew at 61.6 ps at SS, against 34.4 ps at 1.0 GHz.
The clock-tree stage of that release fed each register-file gate straight from a tree net and, where the
net's other loads then landed more than 5 ps late, upsized the net's driver. Its log at 1.2 GHz
(``build/flow_1200/logs/8_cts.out`` of run P) reads::

   cts: clknet_1_1_0_clk_core driven by BUFx16f_ASAP7_75t_SL, was BUFx16f_ASAP7_75t_SL, its loads +12.0 ps from their arrival before the gates
   cts: clknet_3_5__f_clk_core driven by BUFx16f_ASAP7_75t_SL, was BUFx16f_ASAP7_75t_SL, its loads +36.6 ps from their arrival before the gates
   cts: u_fifo_gfx.g_bank\[0\].u_ram.u_macro/rclk at +50.3 ps against the clk_core registers

Cause
-----

The routed layout of run P shows the two nets:

======================  ==========  ================  ======  ======================================
net                     driver      routed wire (um)  fanout  loads
======================  ==========  ================  ======  ======================================
clknet_1_1_0_clk_core   BUFx16f     249.8             12      5 BUFx16f, 7 register-file gates
clknet_3_5__f_clk_core  BUFx16f     75.6              13      12 leaf BUFx8 (26 to 37 registers
                                                              each), the gate of gfx bank 0
======================  ==========  ================  ======  ======================================

The seven gates on ``clknet_1_1_0_clk_core`` sit in the macro row at y = 81 um, up to 110 um from the
driver at y = 27 um, and their wires made up most of that net's 250 um. ``clkbuf_3_5__f_clk_core`` sits
at the far end of it, so its input slew and delay, and with them its 334 registers, came out late. The
driver was already the largest tree buffer. The net carried too much wire, not too weak a driver.

Attempts
--------

Each attempt is a clock-tree stage on the same placed 1.2 GHz layout, read in the stage's log
(trial folder ``me_1200``). ``later`` is the worst feed net's load
arrival against its arrival before any gate joined, at SS with placement parasitics.

==  ===========================================================  ==========  ======================================
#   change                                                       later       what it showed
==  ===========================================================  ==========  ======================================
1   a feed buffer of its own for each gate, beside the feed      +9.3 ps     BUFx12f has 2.3 fF of input, more than
    net's driver, sized from BUFx4f to BUFx12f                               the gate's 2.2 fF: five on one BUFx8
                                                                             net cost 9 ps
2   feed buffers of at most 1.2 fF (BUFx8, BUFx4f, BUFx6f)       +6.0 ps     skew 38.4 ps after routing; pins
                                                                             from -22.7 to +18.9 ps, since one tree
                                                                             level moves a pin about 45 ps
3   climb while a pin is 5 ps late, then delay early pins        +7.8 ps     12 feed buffers on the trunk net made
    with a chain                                                             every sink below it 5.6 ps late
4   climb only while even a BUFx16f feed lands the pin late      +8.5 ps     the load moved from the trunk to six
                                                                             BUFx12f on one level-1 net
5   clone the late net's driver onto the net above               +7.8 ps     no better: the clone's input sits at
                                                                             the far end of the upper net's wire,
                                                                             where each fF costs most
6   one shared feed buffer for the gates on one net within       +2.6 ps     skew 18.9 ps after routing
    50 um, sized so that none lands more than 5 ps late, then
    chains for early gates
==  ===========================================================  ==========  ======================================

Attempt 6 is the stage of commit 5aac0f8. Every feed net then carries one or a few input pins beside its
driver, where the driver's own resistance and not the wire's sets the cost. The trunk nets that most
gates climb to are strong, so they take the pins at about 1 ps a fF.

Results
-------

Routed trial layouts of commit 5aac0f8 with the spare cells (``me_1000``, ``me_1200``), against
release 2.0's runs N to Q:

=====================================  ====================  ====================  ====================  ====================
figure                                 1.0 GHz, release 2.0  1.0 GHz, trial        1.2 GHz, release 2.0  1.2 GHz, trial
=====================================  ====================  ====================  ====================  ====================
worst feed net's loads, later          +11.7 ps, upsized     +3.0 ps               +36.6 ps, upsized     +2.6 ps
feed nets                              7                     6                     8                     3
``clk_core`` skew at SS, routed        34.4 ps               13.3 ps               61.6 ps               18.9 ps
``clk_core`` skew at FF, routed        -                     36.0 ps               -                     16.2 ps
setup WNS at SS after routed repair    +24.8 ps              +36.2 ps              +32.3 ps              +27.6 ps
hold WNS at FF after routed repair     +12.6 ps              +15.1 ps              +14.5 ps              +15.1 ps
=====================================  ====================  ====================  ====================  ====================

The release 2.0 figures are the sign-off and own-check runs N to Q and, for the feed nets, the
clock-tree stage's log in those runs. The trial figures are the flow's
own reports and the clock report of the trial folders, not sign-off runs. The 1.0 GHz skew at FF
is wider than at SS because the output FIFO's ``wclk`` and a graphics bank's ``rclk`` scale differently
from SS to FF behind their gates and chains.

The own check ``feed_nets`` was seen to fail once: a copy of the stage with a 1 ps tolerance wrote two
failing rows, ``clknet_0_clk_fab`` (+1.8 ps) and ``clknet_leaf_0_clk_core`` (+3.2 ps), and
``make feed-nets`` stopped on them.

Not checked: the feed nets' lateness is measured at the clock-tree stage on placement parasitics, not
on the routed layout, where the clock report's skew stands in for it.

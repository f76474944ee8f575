RTL check on the narrowed sums
==============================

The RTL check of the third and fourth whole runs (commits 033a26b and c059510) failed on the
colour converter's Cb row:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
           fail registers: 14 of 11200 registers' next states differ from the RTL: u_rgb2ycc.sums[1][15], ...
           note: 14 registers of the final netlist have no partner: u_rgb2ycc.products[1][0][15], ...

The RTL registered the converter's products in 21 bits and its sums in 23, one bit above their
ranges, and kept sums that were read only from bit 8 up. The blender did the same with its
weighted sums. Synthesis removed the unread bits, and the check no longer paired what remained
of the products and sums. Commit 5b2e141 registers each product and sum in the width of its
range and keeps only the bits that are read (the table is in the specification, Arithmetic
widths). The function is unchanged.

================================================ ===================== ==================
synthesis register record, u_rgb2ycc and u_blend c059510               5b2e141
================================================ ===================== ==================
register bits of the RTL                         802                   658
kept                                             680                   658
removed as unused                                122                   0
merged                                           0                     0
================================================ ===================== ==================

``signoff run signoff/echizen_pip.toml --only rtl`` on the placed netlist of 5b2e141 (its
own ``--out``, the placed DEF standing in for the final one) then paired every register:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 404 s
           fail pending/*: nothing fails under the pending row echizen_pip:rtl: remove the row
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 287 of 35689 compare points rest on 20000 random cycles (...)

The only failing item asked for the pending row to go, so it was removed. The 287 undecided
points are multiplier outputs (the converter's 153 product bits and one sum bit, the blender's
102 sum bits, the window's 18 coverage bits) and 13 bits of the fetch engines' beat offsets.
The check took them from its random runs. The bench, coverage and mutants ran again on this
RTL (``--only lock,design,bench,coverage,mutants``): all eleven runs pass and both bars hold.

Second attempt: the routed netlist
----------------------------------

A whole run of the sign-off command on the routed build of the same RTL (its own ``--out``)
then failed the check again, on the same row of the converter:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 892 s
           fail registers: 7 of 11169 registers' next states differ from the RTL: u_rgb2ycc.scaled[1][10], ...
           note: 5 registers of the RTL have no partner: u_rgb2ycc.products[1][58], u_rgb2ycc.products[1][57], ...
           note: 5 registers of the final netlist have no partner: u_rgb2ycc.products[1][0][15], ...

The converter's products were the only two-dimensional register array of the design
(``products[3][3]``). The check names its bits by a flattened index of each row
(``products[1][55]`` to ``[59]``), while the netlist keeps both indices
(``products[1][0][15]`` to ``[19]``). Its pairing of those bits rested on their function,
which held on the placed netlist and missed five bits on the routed one. The products of
the first and second attempts differ in width only, so the first attempt's pass on the
placed netlist did not show this. Commit 32e55dd holds the products in one array for each
component (``red_products[3]``, ``green_products[3]``, ``blue_products[3]``), so that each
register bit has one name in both. On the routed build of that RTL:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 39 s
   PASS  rtl          7 of 7 items passed, 397 s
           note: not a full proof: 286 of 35689 compare points rest on 20000 random cycles (...)

No register is left without a partner, and the 286 undecided points are the same multiplier
outputs and beat offsets as above. The whole run on the frozen outline is recorded separately.

=================================  ==============  ==================  ==================
rtl check                          commit          netlist             result
=================================  ==============  ==================  ==================
fourth whole run                   c059510         routed              14 registers differ
first attempt                      5b2e141         placed              pass (pending row)
first attempt, whole run           5b2e141         routed              7 registers differ
second attempt                     32e55dd         routed              pass, 7 of 7 items
=================================  ==============  ==================  ==================

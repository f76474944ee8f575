Error beat at the fabric reset edge
===================================

The fault ``beatnoreset`` (``signoff/faults/beatnoreset.patch``) removes the reset of ``error_beat`` in
``axi_read``. Until commit 84fdbbb no bench run failed on it, and the faults entry named the directed run
``make read-error-reset`` as its catch.

Cause
-----

``rst_fab_n`` reaches the fabric side through two flops, so the synchronized reset asserts at the second
``clk_fab`` edge at which the pin is low. At that edge ``axi_read`` still runs, ``m_axi_rready`` is still
high (it falls one edge later), and a beat accepted there with ``rresp[1]`` set loads ``error_beat``. With
its reset the flag is cleared at the next edge. Without it the flag lasts through the reset, ``status``
adds it to the count at the first edge after the reset ends, and the first packet after the reset counts a
beat that *ECHIZEN-PIP interface*, Read errors, says is never reported.

The bench never reached that edge. Its AXI memory lowered ``rvalid`` at the first edge of ``rst_fab_n`` and
dropped every owed beat, so no beat was accepted at the second. Only that edge shows the fault. A flag
loaded at the first edge is overwritten at the second, and a beat accepted at the third edge, where
``m_axi_rready`` is still high, is never flagged, because ``error_beat`` is already held in reset there. On
a copy with the fault and the beat moved to the third edge, ``resets`` passed.

Fix
---

In ``resets``, before ``rst_fab_n`` alone (80 cycles), the bench arms the memory. At the first edge with
``rst_fab_n`` low the memory raises ``rvalid`` with the oldest owed beat, or a main beat when none is owed,
and SLVERR or DECERR, and it holds the beat to the second edge. It notes the beat as accepted there if
``m_axi_rready`` is high, and then lowers ``rvalid``. A beat accepted in reset never enters the scoreboard,
so the first packet after the reset must count none of it. The run fails when the beat was not accepted at
that edge, or when the first packet after the reset (frame 1) left its counts unchecked, because that
packet is the one that the fault changes. The run's other checks are unchanged.

.. code-block:: text

     53730.4 ns resets: rst_fab_n alone, a SLVERR or DECERR beat as it takes effect, then every fabric port in the first cycle
     53968.4 ns resets: main error beat accepted at   53869.6 ns, the second clk_fab edge of rst_fab_n
     73587.1 ns status frame 1 counts 0 0 0 SLVERR or DECERR beats (event cycle ends   71563.1 ns to   71697.1 ns, placed from the model)
    103926.4 ns resets: the first status packet after rst_fab_n counts no beat taken in the reset

Result on the fault
-------------------

On a copy of the tree with the patch applied, ``resets`` failed at 1.0 ns and at 0.833333 ns in Verilator,
with the same line:

.. code-block:: text

     73587.1 ns BENCH ERROR status frame 1 (0 skipped) counts 1 main error beats, expected 0

In the four-state simulator at 1.0 ns (``make bench-xstate`` with ``XSTATE_RTL`` on the copy) the owed beat was an
inset one, and ``resets`` alone failed with ``status frame 1 (0 skipped) counts 1 inset error beats,
expected 0``. The faults check of both grades then found the fault caught by ``bench:run/test=resets``, with
that one run failing and the other eleven passing.

Figures
-------

Before: the sign-off runs N and P of release 2.0 at commit 33113ec. After: ``signoff run ... --only
bench,coverage,mutants,faults -j 3`` at commit 84fdbbb, in ``/var/cache/echizen_pip/bench_so_1000`` and
``/var/cache/echizen_pip/bench_so_1200``.

========================  ============================  ============================
item                      before (N, P)                 after (both grades)
========================  ============================  ============================
bench runs                12 of 12, 17 of 17 items      12 of 12, 17 of 17 items
lines                     99.3% (1,456 of 1,466)        99.3% (1,456 of 1,466)
branches                  98.8% (573 of 580)            98.8% (573 of 580)
mutants, all              28 of 30                      28 of 30
mutants, control          18 of 20                      18 of 20
faults                    18 of 18, 17 by the bench     18 of 18, all by the bench
``beatnoreset`` caught    ``make read-error-reset``     ``resets``
========================  ============================  ============================

The mutant draw, verdicts and four survivors are the same as in runs N and P. The bench's
``rtl_simulation_s`` was 25.4 s at 1.0 GHz and 28.9 s at 1.2 GHz, within the command's 40 s. The ``resets``
run itself took 1.68 s against 1.67 s before. The four-state runs passed 12 of 12 at both grades with no
unknown sample.

Not checked
-----------

- The case is in ``resets`` only, at one reset of 80 cycles. ``decreset`` and ``minreset`` keep the quiet
  memory at their resets.
- The value that ``error_beat`` takes at power-up. On the fault, ``minreset`` passed from its random start
  in both faults checks. ``make read-error-reset``, which stays an own check, sees that value as unknown.
- The run expects ``m_axi_rready`` high at the second edge, as the two-flop synchronizer of the interface
  gives. A block that lowered it one edge earlier would fail the acceptance check, not the count.

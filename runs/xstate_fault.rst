Four-state check on a faulty RTL
================================

``make bench-xstate`` runs the eleven bench runs in the simulator's four-state mode at the
grade's ``clk_core`` period, beside a monitor (``bench/echizen_pip_xmonitor.sv``) that counts
unknown bits at the outputs wherever the interface specification defines them. A run fails on
the bench's own verdict, on any unknown sample, on a ``clk_core`` period more than 1.1 ps off
the grade's, or when it leaves no result.

It was first seen to fail on the released RTL, before the blender took the border colour for
an inset that is off. All eleven runs failed at both periods, each with every pixel of frames 3
and 4 unknown (``runs/xstate_trace.rst``). After that fix, on the RTL of commit bf53059 with the check
added, all eleven passed at 1.0 ns and at 0.833333 ns in about 10 s each on four cores:

.. code-block:: text

   bench xstate: 11 of 11 runs passed at 0.833333 ns
     bench_xstate/workload  pass  BENCH PASS, 0 unknown samples in 123231 pair clocks and 332038 clk_fab cycles, clk_core 0.8340 ns

Planted fault
-------------

In a copy of the same RTL the display port register ``pix_data`` lost its reset:

.. code-block:: diff

      always_ff @(posedge clk_pix) begin
        if (!pix_rst_n) begin
   -      pix_data <= '0;
          pix_de <= 1'b0;

``make bench-xstate XSTATE_RTL=COPY`` failed every run. Nine runs still ended with
``BENCH PASS``, because the bench's quiet-port test compares with zero and an unknown does not
differ from it there:

.. code-block:: text

   bench xstate: 0 of 11 runs passed at 1.0 ns
     bench_xstate/workload  fail  37 unknown samples (pix_data 37); first monitor line: 12.5 ns xstate: pix_data xxxxxxxxxxxxxxx with pix_de 0
     bench_xstate/fastpix  fail  32 unknown samples (pix_data 32); first monitor line: 4.2 ns xstate: pix_data xxxxxxxxxxxxxxx with pix_de 0
     bench_xstate/decreset  fail  BENCH FAIL with 30 errors printed; 32 unknown samples (pix_data 32); first bench error: 35082.2 ns BENCH ERROR pixel port not quiet in reset
   make: *** [flow/back_end.mk:105: bench-xstate] Error 1

Other faults tried on a copy of the tree with the blender fix, at 1.0 ns:

=========================================================== ==================================================
fault                                                       result
=========================================================== ==================================================
``dec_rel_req`` in ``dec_port.sv`` without reset            11 of 11 runs failed, first line
                                                            ``4.4 ns xstate: decoder 0 dec0_push_ack 0
                                                            dec0_rel_req x``; five still ended BENCH PASS
``valid_1`` to ``valid_3`` in ``blend.sv`` without reset    11 of 11 passed. ``tag.valid`` is reset, so the
                                                            valid pipe is known within three cycles, while
                                                            the write enable is still held in reset
time limit of 1 s                                           11 of 11 failed with "the run passed its time
                                                            limit"
bench from before commit 488693b at 0.833333 ns             failed with "clk_core ran at 1.0000 to 1.0000 ns,
                                                            not 0.833333 ns"
=========================================================== ==================================================

With the monitor's own lines taken out, the log of every run equals that of the bench alone.

Not checked: values (the bench checks them), inputs, payloads while their valid or request is
low, ``scan_out``, anything between clock edges, and the first three edges of each domain's
first reset. Four-state simulation can also hide an unknown, as in ``if (x)``, which takes the
else branch, so a pass does not prove that no unknown exists.

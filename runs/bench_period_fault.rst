Bench at the grade's period on a faulty RTL
===========================================

``make bench-period GRADE=1200`` runs the eleven bench runs with ``clk_core`` held at the
grade's period and passes only when every run checks pixels with no error at that period.
It was run once on a copy of the tree of commit 227205c, with the harness in a form that also
runs without ``+rows`` and then writes no result, which the check always gives, and one RTL
line changed so that the blender takes graphics Cb and Cr in swapped
order:

.. code-block:: diff

   -  assign gfx_color = tag.gfx_on ? {gfx_pixel.cr, gfx_pixel.cb, gfx_pixel.y} : '0;
   +  assign gfx_color = tag.gfx_on ? {gfx_pixel.cb, gfx_pixel.cr, gfx_pixel.y} : '0;

The check exited 2 with every run failed:

.. code-block:: text

   bench period: 0 of 11 runs passed
     bench_period/workload  fail  5 errors, 76800 pixels checked, clk_core 0.8340 ns over the first 10 us, held 0.8333
     bench_period/fastpix  fail  9 errors, 8640 pixels checked, clk_core 0.8340 ns over the first 10 us, held 0.8333
     bench_period/cfgsweep  fail  105 errors, 40448 pixels checked, clk_core 0.8340 ns over the first 10 us, held 0.8333
     bench_period/minreset  fail  74 errors, 82944 pixels checked, clk_core 0.8340 ns over the first 10 us, held 0.8333
   make: *** [flow/back_end.mk:105: bench-period] Error 1

On the unchanged tree the same command passed all eleven runs at 0.8340 ns. The check
failed as it should. Its period test (a run whose ``clk_core`` differs from the grade's by
more than 1.1 ps fails) was not planted.

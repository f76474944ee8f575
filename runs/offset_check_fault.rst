Offset check on a planted skew group
====================================

The clock report (``scripts/clock_report.tcl``) holds each scheduled ``clk_core`` group
to its target within 20 ps at SS, and to the target scaled by the ratio of the mean
insertion delays at FF. No group has been scheduled, so this check had never run. It was
run once on the routed layout of commit c059510 with a trial schedule that the routed
tree does not meet. The environment variable ``SKEW_SCHEDULE`` names such a file, and the
clock report reads it in place of ``constraints/clk_core_skew.tcl``. The trial file held
one group, the ``rclk`` pins of the four main-plane banks at +60 ps:

.. code-block:: tcl

   set clk_core_skew_groups {
     {name planted_main_rclk pins {u_fifo_main.g_bank*.u_ram.u_macro/rclk} offset_ps 60
      reason "planted: the routed tree does not place these pins 60 ps late"}
   }

In the routed tree these pins arrive between -19.8 and +14.9 ps against the mean
``clk_core`` register arrival of 180.8 ps at SS. You run the report on such a file with
the command below. The ``-o`` option keeps make from rebuilding the layout when the work
tree differs from the build.

.. code-block:: text

   SKEW_SCHEDULE=build/skew/planted_skew.tcl make -o build/base/12_final.odb clock-report \
     FLOW=build/base OWN=build/skew/planted CPUS=4-7 THREADS=4

The report exited 1 with these lines:

.. code-block:: text

   ok   clock_report/offset_limit/planted_main_rclk  +60 ps scheduled, limit 150
   MISS clock_report/offset/planted_main_rclk/ss     -79.8 ps off the target of +60.0 at u_fifo_main.g_bank[1].u_ram.u_macro/rclk, tolerance 20
   MISS clock_report/offset/planted_main_rclk/ff     -55.3 ps off the target of +38.9 at u_fifo_main.g_bank[1].u_ram.u_macro/rclk, tolerance 20
   clock report: 23 checks, 2 missed

The check failed as it should, at both corners. The FF target is +60 ps times 0.648, the
ratio of the mean arrivals (117.2 ps at FF against 180.8 ps at SS).

===========================  ======  ======  ====================================
schedule                     checks  missed  clk_core skew at SS outside groups
===========================  ======  ======  ====================================
committed, no group          20      0       51.8 ps
planted group at +60 ps      23      2       44.5 ps
===========================  ======  ======  ====================================

The skew figure drops with the planted group because the four pins leave the set that
the skew limit covers. The committed schedule was not changed and still holds no group.

The path-class table (``scripts/path_classes.tcl``, ``make path-classes``) was tried the
same way on two damaged copies of the same layout. In a copy of the database whose 24
read-pointer registers of ``u_issue`` were renamed, the read-advance loop came out empty,
and the SS session exited 1 with ``FAULT read_advance in func_ss matches no path``. With
the FF parasitics cut down to the first net of the file, the FF session exited 1 with
``FAULT ff: 56403 drivers without parasitics``, and an empty FF file stopped it at
``read_spef`` (STA-1670). The check of a whole scene without any slack has not been seen
to fail.

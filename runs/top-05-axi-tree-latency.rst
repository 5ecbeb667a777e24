Top run 05: the partition's own views, and the clk_axi tree
===========================================================

The partition's flow wrote its own abstract and timing views after its clock tree, and the top was taken again from
synthesis through routing on them. The views state an insertion delay at the partition's ``clk_core`` pin of 2.10 to
2.58 ns at the slow corner and 0.91 to 1.16 ns at the fast corner, where the interim views stated none. Two more
changes came in from run 04: the estimates read the kit's extraction rules, and the filled layout is timed on its
own SPEF.

Cause and fix
-------------

The clock tree builder balanced the partitions' pins against the top's registers, so the ``clk_core`` tree grew to
a latency of about 5.0 ns. The ``clk_axi`` tree, with no partition on it, stayed at 1.8 ns. The two clocks come from
one source outside the block and are timed together, so every path from ``clk_axi`` into ``clk_core`` needed over
3 ns of hold delay:

.. code-block:: text

   Startpoint: u_axil_regs.status_clear[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_axi)
   Endpoint: u_axil_regs.status_clear_seen[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
      1.65    1.65   clock network delay (propagated)
      5.31    5.31   clock network delay (propagated)
     -3.12   slack (VIOLATED)

Hold repair added 2,758 cells, 2,110 of them ``sg13g2_dlygate4sd3_1``, mostly on the coefficient, work and divider
registers of ``u_lock_update``. Global routing still closed (setup +0.058 ns, hold +0.080 ns), but the spine's
horizontal tracks along the stream macros' pin edge were over twice full (usage 49 against a capacity of 24 in the
worst cells). Detailed routing fell from 20,607 violations to 2,348 in seven iterations and then hung near 720 for
three more, after 29 minutes in all, and the run was stopped there. The clock stage now delays the root of the ``clk_axi`` tree with a chain of buffers at its
port until the mean arrival at its registers matches that of ``clk_core`` at the slow corner. Buffers scale over the
corners as the rest of the trees do, and the fast corner came out matched as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - clock arrival at ``clk_core`` registers, slow
     - 5.03 ns (those around the stream macros)
     - 4.42 ns (mean of all)
   * - clock arrival at ``clk_axi`` registers, slow
     - 1.79 to 1.84 ns (the builder's latency)
     - 4.48 ns (mean of all)
   * - mean clock arrival, ``clk_core`` and ``clk_axi`` registers, fast
     - not measured
     - 1.89 and 1.90 ns
   * - hold cells at the repair stage
     - 2,758
     - 461
   * - spine utilization after repair
     - 67.6%
     - 61.8%
   * - detailed routing
     - stopped at 719 violations after 29 minutes
     - no violation after 3.4 minutes

Open points
-----------

The east stream macro's read port has no ``clk_host`` leaf near it, since the host domain's registers sit at the east
end of the spine. Its clock pin hangs on a tree net about 1 mm away and arrives 0.14 ns before the registers around
it. The partition's views changed between runs 05 and 06 (its outline went from 1,056.96 x 1,107.54 um to
1,053.12 x 1,111.32 um), so the two runs differ in floorplan as well.

Anode run 05: FIFO depth 64
===========================

At ``FIFO_DEPTH`` 32 the first placement gave 11,815 placed cells for each partition, and the top's own logic
synthesizes to 14,354 cells, so the whole design came to about 61,600 placed cells. The specification aims at about
73,000 and moves a partition by about 70 cells an entry. The deepest legal FIFO (64 entries) still leaves the design
below the target, so ``FIFO_DEPTH`` is now 64. This run synthesized the partition again at that depth, derived the
outline again for 52% and placed it.

Synthesis
---------

The 32 new entries add 772 flops (push flag, valid and 22 bits of time each, with their pointers).

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 32 (run 01)
     - Depth 64
   * - cells, macros included
     - 10,561
     - 12,122
   * - flops
     - 2,068
     - 2,840
   * - cell area as layout reads it
     - 183,572 um2
     - 230,120 um2
   * - cell area with scan flops
     - 213,589 um2
     - 271,344 um2
   * - slack by the synthesis estimate of the layout
     - +0.22 ns
     - +0.19 ns

The latest path by the estimate is still the conversion's b x t product (``u_convert.slope_time[1]`` to
``u_convert.pt_low[43]``).

Outline
-------

The cell area grew by 57,755 um2, about 5% of the core, so the east column was derived again. At 52% the core less
the macros is 521,815 um2 and the core 1,124,416 um2. With the height fixed at 287 rows the core is 2,160 sites
(1,036.80 um) wide, and the east column 331.31 um. The die is 1,056.96 x 1,107.54 um.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 32 (run 04)
     - Depth 64
   * - utilization at the first placement
     - 52.00%
     - 51.96%
   * - placed cells, macros included
     - 11,819
     - 13,885
   * - cell area after stitching and repair
     - 224,592 um2 (54.68%)
     - 286,588 um2 (54.88%)
   * - scan chains
     - 2 x 1,034
     - 2 x 1,420
   * - setup WNS, layout constraints
     - +0.607 ns
     - -0.147 ns (TNS -0.883 ns)
   * - setup WNS, functional mode
     - +0.952 ns
     - +0.864 ns
   * - setup WNS, shift mode
     - +1.377 ns
     - +0.735 ns
   * - hold WNS
     - -0.589 ns
     - -0.640 ns
   * - placement overflow
     - 0.0989
     - 0.0993

With four partitions of 13,881 placed cells and the top's 14,354, the design holds about 69,900 cells before the
clock trees and hold repair, which add the rest towards 73,000.

The only setup miss under the layout constraints is the test-mode reset bypass of ``u_bank_even``, which those
constraints time because they leave ``test_mode`` free::

    Startpoint: test_mode (input port clocked by clk_core)
    Endpoint: u_bank_even.b0_weight[1]$_DFF_PP0_
                                        -0.147   slack (VIOLATED)

Both sign-off modes hold ``test_mode`` constant, so this path is timed in neither. Timing repair after the clock tree
mends it all the same. The hold misses are the SRAM data inputs, as before.

Checks
------

``make check-floorplan-anode`` and ``make ci-flow-anode`` pass (51.96%, macros R0, MX, R0, MX, two chains of 1,420
flops ending on ``u_ingress`` entries, every supply pin connected). ``make equivalence-anode`` proves the placed netlist
equal to the RTL with ``scan_en`` and ``test_mode`` held at 0.

Anode runs 06 and 07: clock tree, repair and routing
====================================================

These runs took the placed partition of run 05 through the clock tree, timing repair at the slow and fast corners,
global and detailed routing, fill and extraction. Run 06 missed hold after extraction, and run 07 repairs hold on the
global routes with a wider margin.

Clock tree
----------

The tree is built with at most 8 sinks a cluster, the cells' fanout limit. A first tree with 60 um clusters took
1,038 buffers, many of them driving two or three sinks. With 120 um clusters the builder fills them to the limit.

.. list-table::
   :header-rows: 1

   * - Cluster span, skew limit
     - Buffers
     - Levels
     - Latency (estimate, slow)
     - Skew
   * - 60 um, 0.15 ns
     - 1,038
     - 17
     - 2.53 to 2.70 ns
     - 171 ps
   * - 120 um, 0.15 ns (kept)
     - 768
     - 18
     - 2.57 to 2.70 ns
     - 133 ps
   * - 120 um, 0.30 ns
     - 764
     - 18
     - 2.10 to 2.36 ns
     - 262 ps

A slew aim of 200 or 300 ps at the registers gave no shallower tree and 50 to 250 ps more latency. The builder
clocked every gated branch, so no clock gate was left driving its registers bare. The SRAM clock pins lie on the same
tree as the registers that feed and capture them, and arrive slightly earlier, which helps hold at the SRAM inputs
and setup of the read data:

.. list-table::
   :header-rows: 1

   * - Macro (extracted, slow)
     - Clock pins
     - Feeding registers
     - Capturing registers
   * - ``u_bank_even.g_macro[0]``
     - 1.943 ns
     - 2.052 ns
     - 2.047 ns
   * - ``u_bank_odd.g_macro[1]``
     - 1.932 ns
     - 2.071 ns
     - 2.078 ns

The tree first split the shared tie cells of the macros again (892 new tie cells). The shared cells and their nets
are now dont_touch, which holds them at 33 cells a macro through every later step.

Repair and routing
------------------

The constraints are read again once the tree is built, so the port budgets count from the registers' mean clock
arrival. Repair then runs on both corners, each with its own Liberty for cells and macros.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Hold WNS
     - Note
   * - tree, constraints read again
     - -0.400 ns
     - -0.676 ns
     - 103 setup misses, the test-mode reset bypass; hold at the SRAM inputs
   * - after repair (placement estimate)
     - +0.318 ns
     - +0.100 ns
     - 221 delay cells, mostly on SRAM inputs
   * - global route
     - +0.425 ns
     - +0.072 ns
     - 2 gcell edges over the adjusted capacity by 2 tracks, both with free tracks
   * - extracted, run 06
     - +0.649 ns
     - -0.007 ns
     - 
   * - extracted, run 07
     - +0.642 ns
     - +0.015 ns
     - 

Detailed routing converged to 0 violations in about 70 s in both runs. The antenna cure at the end of routing
added metal bridges on 61 nets in run 07, and the antenna check and the router's check of the filled layout then
find nothing.

Hold after extraction
---------------------

Run 06 met hold on the estimates and missed it after extraction at the fast corner, on SRAM address and enable
inputs::

    Startpoint: u_bank_odd.b3_word[8]$_DFF_PP0_
    Endpoint: u_bank_odd.g_macro[1].u_sram/u_macro
    Corner: fast
       0.123    1.109 ^ hold4386/X (sg13g2_dlygate4sd2_1)
       0.314    1.173   library hold time
               -0.005   slack (VIOLATED)

Extraction gives the clock tree less delay than the estimates (2.0 ns against 2.6 ns at the slow corner), and the
gap between launch and capture shrinks with it. Run 07 repairs timing once more on the global routes, with a hold
margin of 0.15 ns, and then routes in detail. That added 95 delay cells and 563 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - cells, macros included
     - 15,111
     - 15,769
   * - delay cells
     - 221
     - 316
   * - cell area
     - 309,132 um2 (59.2%)
     - 313,891 um2 (60.1%)
   * - setup WNS, extracted
     - +0.649 ns
     - +0.642 ns
   * - hold WNS, extracted
     - -0.007 ns
     - +0.015 ns
   * - router violations
     - 0
     - 0

The worst hold paths of run 07 are the read data outputs (``rdata_even[10]`` at +0.015 ns, fast), whose registers
are clocked 0.15 ns before the registers' mean arrival that the output budget counts from.

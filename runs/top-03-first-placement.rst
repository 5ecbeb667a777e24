Top run 03: first placement
===========================

This run took the top from synthesis to a placed, scan-stitched layout at full size. The partition flow writes no
views yet, so the abstract (``write_abstract_lef``) and the timing views (``write_timing_model``, one corner a
session) were taken from the partition's placed and stitched database at ``FIFO_DEPTH`` 64, before its clock tree.
The top was synthesized again against that timing view.

Floorplan
---------

The outline follows from the partition's abstract, 1,056.96 x 1,107.54 um. Two partitions and a channel of 64 sites
(30.72 um) give the core width, and two partitions and a spine of 106 rows (400.68 um) give its height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,164.80 x 2,638.44 um (aspect 1.22)
   * - spine
     - 2,144.64 x 400.68 um, two stream FIFO macros (301,300 um2) on its north edge
   * - stream FIFO macros
     - R0 at x 10.08 and 1,097.76 um, under the west columns of ``u_anode0`` and ``u_anode1``
   * - partition pin regions facing the spine
     - 736.22 to 1,039.78 um and 1,823.90 to 2,127.46 um
   * - landing region
     - 10.08 to 150.00 um across, below the west macro; its 94 cells end at x = 149.76 um

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - own cells, synthesis
     - 12,836 (246,518 um2), met by 0.09 ns by the synthesis estimate
   * - spine utilization, floorplan
     - 44.19%
   * - spine utilization, scan flops in (first placement)
     - 52.32%
   * - spine utilization after stitching and repair
     - 55.92%
   * - placed cells of the top, macros and partitions aside
     - 15,272
   * - tie cells of the stream macros
     - 66, shared from 512
   * - chains 8, 9, 10, 11
     - 1,203 and 1,203 (``clk_core``), 529 (``clk_axi``), 192 (``clk_host``)
   * - placement overflow
     - 0.0989

The chain tracer follows all 12 chains through the top and the four partitions' netlists, each in one clock domain,
none ending on a synchronizer's first stage.

Timing
------

At the slow corner, with ideal clocks, placement wires, 5% derates, the setup uncertainty and the scan flops in:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Hold WNS
   * - layout constraints
     - +0.855 ns
     - -0.612 ns
   * - functional
     - +0.855 ns
     - -0.612 ns
   * - shift
     - +7.672 ns
     - -0.612 ns

.. code-block:: text

   clk_core  +0.855  u_core_reset_sync.second_stage -> u_anode1 (rst_core_n)
   clk_core  +1.093  u_readout.s0_odd[3][1] -> u_readout.s1_odd_high[31]
   clk_core  +1.153  u_lock_update.commit_count[1] -> u_lock_update.commit_latency[15]
   clk_host  +1.007  u_stream_fifo.u_lane0/u_macro -> u_stream_fifo.capture_data[22]
   clk_axi   +3.330  u_lock_update.commit_latency[5] -> u_axil_regs.s_axil_rdata[5]
   hold      -0.612  u_readout.fifo_data[26] -> u_stream_fifo.u_lane0/u_macro (A_DIN)

The port paths keep their budgets: time stamp to landing +2.338 ns, push +3.537 ns, landing to ``u_anode1`` +3.938 ns,
``m_axis_*`` out +3.608 ns, ``s_axil_*`` out +8.547 ns. The hold misses are the SRAM inputs' hold times (about 0.85
and 1.03 ns at the slow corner), which hold repair after the clock tree covers.

Early sign-off
--------------

The first early run failed its SDC check: no limit gave a budget for the test pins, and none for any port in the shift
mode, whose constraints keep the functional port delays. The sign-off configuration now gives the test pins 2 ns in
both modes and repeats the functional budgets for the shift mode. Then, on the placed DEF:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   SIGNOFF PARTIAL gadulka_sac (not signed off): 4 passed; not applicable: placement

The crossings check on the same DEF passes 6 of 6 items (two Gray pointers, the reset handshake and the three raw
resets).

Open points
-----------

The run must be repeated with the views that the partition flow writes after its clock tree. Clock tree, routing,
hold repair and static IR drop are not run yet. The picture of this placement is ``doc/gadulka_sac_placed.png``.

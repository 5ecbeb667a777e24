Anode runs 09 and 10: no crosstalk buffering, estimates from the extraction rules
=================================================================================

Run 08 passed timing, but the repairs had still buffered nets against crosstalk, which no limit asks for::

    [INFO RSZ-9970] Found 2 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
    [INFO RSZ-0038] Inserted 68 buffers in 66 nets.

With those cures turned off, the same repair inserted 64 buffers in 64 nets. Run 09 turns them off in every stage
that repairs (stitch, tree, repair and route). The clock tree's skew bound, an option that only the router has, moved
into the tool layer with it. Neither change touches the floorplan, the pins or the grid.

Hold after extraction
---------------------

Run 09 met hold on the estimates (+0.150 ns after the repair on the global routes) and missed it after extraction,
at the slow corner, on an SRAM data input::

    Startpoint: u_bank_even.b3_data[29]$_DFF_PP0_
    Endpoint: u_bank_even.g_macro[0].u_sram/u_macro
    Corner: slow
       1.953    1.953   clock network delay (propagated)
       0.593    2.875 ^ rebuffer619/X (sg13g2_dlygate4sd3_1)
       2.059    2.059   clock network delay (propagated)
       0.959    2.949   library hold time
               -0.074   slack (VIOLATED)

The estimates put the clock tree about 0.6 ns later than extraction, and the SRAM clock pins of this run came out
0.1 ns after the register that feeds them, so the margin was spent. Run 10 reads the kit's extraction rules for the
estimates of every stage before the final one. The tree then reads 2.28 to 2.46 ns on the estimates against 1.74 to
1.88 ns extracted, and the SRAM clock pins stay 0.05 to 0.12 ns ahead of their registers at every step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
     - Run 10
   * - cells after stitching, macros included
     - 13,933
     - 13,833
     - 13,800
   * - placed cells, macros included
     - 16,003
     - 15,801
     - 15,689
   * - delay cells
     - 265
     - 256
     - 170
   * - cell area
     - 314,475 um2
     - 312,331 um2
     - 306,416 um2
   * - clock tree (estimate)
     - 799 buffers, 2.55 to 2.73 ns
     - 768 buffers, 2.56 to 2.69 ns
     - 759 buffers, 2.28 to 2.46 ns
   * - setup WNS at global route
     - +0.813 ns
     - +0.647 ns
     - +0.621 ns
   * - hold WNS at global route, before its repair
     - +0.076 ns
     - +0.044 ns
     - +0.085 ns
   * - setup WNS, extracted
     - +1.079 ns
     - +1.230 ns
     - +1.116 ns
   * - hold WNS, extracted
     - +0.032 ns
     - -0.074 ns
     - +0.028 ns
   * - router violations
     - 0
     - 0
     - 0

Run 09 was laid out beside the build and not signed off. The gap between estimated and extracted clock latency is
still 0.55 ns with the rules read, so the hold margins of 0.1 ns after the tree and 0.15 ns on the global routes stay.

Sign-off of run 10
------------------

Run 10 kept the floorplan, pins and grid of run 08, so it was signed off by groups, each into a folder of its own:
every layout, timing, logic and deck check, the netlist simulation, power and IR drop on the layout, and DRC, LVS,
macros and routing once more on the GDS as it is now streamed, without time stamps. The testbench groups ran on the
RTL after the testbench landed, and the RTL has not changed since. The figures are in ``runs/signoff.csv``::

    figures: synth_cells=12118 die_area_um2=1.1704e+06 core_area_um2=1.1245e+06 cell_area_um2=3.0642e+05
    wire_length_um=8.5752e+05 power_mw=16.191 period_ns=8.695 setup_slack_ns=0.60628 hold_slack_ns=0.13347

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - functional
     - +0.606 ns
     - +2.082 ns
     - +2.544 ns
     - +0.261 ns
     - +0.199 ns
     - +0.133 ns
   * - scan shift
     - +1.793 ns
     - +2.627 ns
     - +3.093 ns
     - +0.261 ns
     - +0.199 ns
     - +0.133 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency, skew, port skew
     - 2.45 ns, 128 ps, 76 ps
   * - largest clock slew
     - 63 ps
   * - power in the workload (typical)
     - 16.19 mW, 5.71 mW of it in the macros
   * - static IR drop
     - 0.37 mV (0.03%, 1.5% allowed)
   * - DRC markers, router violations
     - 0, 0

Every check passes but ``mutants``: the testbench catches 23 of 30 mutants drawn over all modules (76.7%, 85%
needed), and its survivors lie in the deeper input FIFO, the conversion's ``slope_push`` reset and one bank word bit.
That row is pending in ``signoff/pending``, for the testbench. The ``goals`` check failed in the layout run only
because that run left out the testbench, and passed in the testbench run (``bench_rmw_latency_cycles=4``).

Anode run 08: a row between the macro pairs, and sign-off
=========================================================

The first whole sign-off ran on the layout of run 07. Timing, layout, LVS and equivalence passed, and the function
checks failed because the top's testbench had not landed. The DRC check passed as well, but only because the kit's
macros are black boxes to it: its back-end and well decks marked 1,035 Metal2 spacing errors (M2.b) and 4 NWell
spacing errors (NW.b1), every one of them on the line y = 552.91 to 552.94 um, where bank E's lower macro (MX) sits on
bank O's upper macro (R0). The router had warned of the same place::

    [WARNING DRT-9957] 1 pair(s) of macros abut, and their pins or obstructions meet or are too near

Cause and fix
-------------

The floorplan stacked the two macro pairs flush at their pinless edges. The macros' own Metal2 and NWell shapes reach
their outline, so two abutted macros break the spacing rules across the shared edge (NW.b1 asks for 1.8 um between
NWells of different nets). Run 08 parts the pairs by one row (3.78 um), which costs one row of core height, and
derives the east column again for 52%. The floorplan check now holds the gap to the setting, and it fails on the
layout of run 07 (``pairs 0.00 um apart (3.78 planned)``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - core
     - 1,036.80 x 1,084.86 um (2,160 sites, 287 rows)
     - 1,032.96 x 1,088.64 um (2,152 sites, 288 rows)
   * - die
     - 1,056.96 x 1,107.54 um
     - 1,053.12 x 1,111.32 um
   * - utilization at the first placement
     - 51.96%
     - 51.99%
   * - placed cells, macros included
     - 15,769
     - 16,003
   * - cell area
     - 313,891 um2
     - 314,475 um2
   * - clock tree
     - 768 buffers, skew 133 ps
     - 799 buffers, skew 175 ps
   * - global route
     - 2 gcell edges 2 tracks over, free tracks left
     - 4 gcell edges 4 tracks over, free tracks left
   * - router violations
     - 0
     - 0
   * - DRC markers in the decks
     - 1,039 (M2.b, NW.b1), inside the macros' outline
     - 0
   * - setup WNS, flow, extracted
     - +0.642 ns
     - +1.079 ns
   * - hold WNS, flow, extracted
     - +0.015 ns
     - +0.032 ns

The tree's longest distance between buffers is now set to 151.2 um, the least that the tree builder takes. The
100 um of runs 06 and 07 was raised to that value anyway.

Sign-off of run 08
------------------

The whole sign-off of run 08 (``make signoff-anode SIGNOFF_FLAGS=--record``) took about 11 minutes, since the
testbench failed early. Its figures are in ``runs/signoff.csv``::

    figures: synth_cells=12118 die_area_um2=1.1704e+06 core_area_um2=1.1245e+06 cell_area_um2=3.1448e+05
    wire_length_um=8.6226e+05 period_ns=8.695 setup_slack_ns=0.77638 hold_slack_ns=0.12167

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
     - +0.776 ns
     - +2.187 ns
     - +2.585 ns
     - +0.264 ns
     - +0.182 ns
     - +0.122 ns
   * - scan shift
     - +1.647 ns
     - +2.548 ns
     - +3.041 ns
     - +0.264 ns
     - +0.182 ns
     - +0.122 ns

Clock latency is 2.62 ns, skew 154 ps, port skew 70 ps and the largest clock slew 64 ps. DRC, LVS, routing,
antenna, grid, placement, electrical, crossings, equivalence with the synthesized netlist and with the RTL all
pass, and the decks find no marker at all. The function checks (bench, coverage, mutants, gatesim, power, IR drop and
the read-modify-write latency goal) failed on a testbench that was being renamed while the run read it, and the
checks ``design`` and ``macros`` failed with them, on a file of the testbench that no longer existed::

    ERROR design       6 of 8 items passed, 0 s
            error ports: the design's bench: there is no file tb/tb_frontend.sv

Once the testbench landed, ``--only design,bench`` passed (``bench_rmw_latency_cycles=4``), and the function groups
were run again on their own (see the run table).

The setup slack of sign-off is 0.3 ns below the flow's, because sign-off times the slow corner with 12% more wire
capacitance than the extraction rules give. Hold is better in sign-off than in the flow, because the flow leaves
``scan_en`` and ``test_mode`` free and also times paths that the two modes hold constant.

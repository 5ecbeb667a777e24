Top run 06: routed top and the first whole sign-off
===================================================

This run took the top from synthesis to a merged GDS on the partition's second set of views (outline
1,053.12 x 1,111.32 um), with the ``clk_axi`` root delayed to the latency of ``clk_core``, and then through the whole
sign-off. The die is 2,157.12 x 2,646.00 um.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock arrival at the registers, slow (``clk_core``, ``clk_axi``)
     - 4.42 and 4.48 ns, after 22 buffers at the ``clk_axi`` root
   * - clock arrival at the partitions' pins, slow
     - 2.15 to 2.19 ns, plus the views' 2.10 to 2.58 ns of insertion
   * - stream macros' clock pins against the registers around them, slow
     - within 0.02 ns, except ``u_lane1`` B_CLK, 0.22 ns early after routing
   * - hold cells (repair, then on global routes)
     - 461 and 663
   * - diodes at the partitions' pins
     - 712 at inputs, 552 at gates that the partitions drive
   * - global routing
     - no edge over its raw capacity
   * - detailed routing
     - no violation, no antenna violation, 3.4 minutes
   * - placed cells of the top, fill aside
     - 19,373 (359,483 um2)
   * - timing on the extracted layout
     - setup +0.619 ns, hold +0.075 ns, no failing end

Sign-off
--------

The run ended in FAIL: 25 checks passed, and mutants, gatesim, ir, lvs, levels and record failed. Every timing check
passed (slack 45 of 45, clocks, electrical, sdc, constrained, exceptions), as did placement, grid, antenna, routing,
macros, equivalence, crossings, the bench, the goals and DRC. DRC ran the main rules in tiles for 39 minutes, with
the extra rules left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack
     - +0.586 ns
   * - hold slack
     - +0.078 ns
   * - cell area of the top
     - 359,480 um2
   * - signal wire
     - 1.95 m
   * - power, workload
     - 8.72 mW

The drop check failed at first on its feed points. They had been taken from run 04's grid, on a die 7.68 um wider,
so the east points lay off the straps. With the points moved to 6 um inside the new east edge, ``--only power,ir``
read a drop of 0.062% on both rails, against the top's share of 1.5%. That figure holds each partition at what its
Liberty states, because the partition's own run was not there to give its power.

LVS found the partition's layout unproven:

.. code-block:: text

   error inside/gsac_anode: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's sign-off folder was being rerun while this check looked for it, and the partition's GDS changed
again during this run, so the merged GDS no longer matches the partition's latest.

Gate simulation failed in all 24 runs, on the synthesized and on the final netlist, at 9,000 ns from every start:

.. code-block:: text

   [9000] %Error: gsac_anode.sv:262: Assertion failed in tb_gadulka_sac.dut.u_u_anode1: 'assert' failed.

The assertion that both banks return a read together fails inside a partition, which runs as its RTL there, and
the RTL bench passes. The partition's own gate simulation is open as well. Which start state trips it was not
traced in this run.

The levels check failed because no partition run of its own had judged the merged partition GDS, for the same reason
as LVS. The mutants check caught 23 of 30 (85% needed), with survivors in logic that the top's testbench does not
reach. The record check had no row for the top in the sign-off figures yet.

Open points
-----------

The drop feed points in the sign-off configuration follow the die's width, so they must move whenever the
partition's outline changes the die. The supply check in the fill stage has not been seen to fail on a bad
layout.


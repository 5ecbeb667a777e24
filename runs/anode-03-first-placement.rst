Anode runs 03 and 04: first placement and scan stitch
=====================================================

These runs took the first synthesis through floorplan, scan swap, grid, a first global placement, scan stitching by
location, a timing-driven incremental placement, design repair and legalization.

Utilization and cells
---------------------

The first global placement starts at 52.00% of the core less the macros (213,589 um2 of cells, all flops scan flops).
Repair in run 03 gave every constant pin of the macros its own tie cell, 1,024 cells in all, in place of the
263 buffers behind the two tie cells of synthesis.
Run 04 shares them again after repair, eight pins (the fanout limit) to a cell placed just outside the macro's pin
edge, which leaves 33 tie cells for each macro's 256 constant pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (a tie cell for each pin)
     - Run 04 (ties shared)
   * - cells, macros included
     - 12,711
     - 11,819
   * - cell area
     - 231,066 um2 (56.26%)
     - 224,592 um2 (54.68%)
   * - tie cells
     - 1,025
     - 133
   * - setup WNS, layout constraints
     - +0.609 ns
     - +0.607 ns
   * - hold WNS, layout constraints
     - -0.590 ns
     - -0.589 ns
   * - placement overflow
     - 0.0989
     - 0.0989

Timing of run 04
----------------

Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, placement parasitics, 5% derates early and late,
and 0.26 ns of setup uncertainty, with scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS
     - TNS
     - Hold WNS
   * - functional
     - +0.952 ns
     - 0
     - -0.589 ns
   * - scan shift
     - +1.377 ns
     - 0
     - -0.590 ns

The worst functional paths are the conversion's products, for example::

    Startpoint: u_ingress.out_time[12]$_DFF_PP0_
    Endpoint: u_convert.ct_high[34]$_DFF_PP0_
    ...
                                     7.133   data arrival time
                                     8.085   data required time
                                     0.952   slack (MET)

followed by ``u_convert.slope_time`` to ``u_convert.pt_low`` and ``pt_high`` (+0.99 to +1.06 ns). With the layout
constraints, which leave ``test_mode`` free, the worst path is the test-mode reset bypass into the read data
registers (recovery, +0.607 ns). The hold misses are the SRAMs' data inputs (``A_DIN``, 0.92 ns of hold at the slow
corner), which hold repair after the clock tree must pad.

Checks
------

* ``make ci-flow-anode``: every constraint matches an object, ``check_setup`` finds no unconstrained endpoint, the
  macros are legal and fixed, placement is legal, and every supply pin is connected.
* ``make check-floorplan-anode``: 52.00% at the first placement, macros R0, MX, R0, MX, no cell in a halo, every
  signal pin on the south edge of the east column, two chains of 1,034 flops ending on ``u_ingress`` registers.
* ``make equivalence-anode``: the placed netlist equals the RTL, with ``scan_en`` and ``test_mode`` held at 0. A first
  job that paired registers one to one ended with no answer, because synthesis drops constant bits of the product
  registers. With registers free the proof took about 10 s.
* ``make early-anode``: lock, constrained, exceptions and sdc pass in both modes (SIGNOFF PARTIAL).

Not yet run: clock tree, hold repair, routing, and every check that needs them (slack with propagated clocks, DRC,
IR drop).

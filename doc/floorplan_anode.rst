Anode partition floorplan
=========================

``gsac_anode`` is laid out in two columns. The west column holds the four
RM_IHPSG13_2P_512x32_c2_bm_bist macros as two facing pairs, one pair for each bank, and the east column holds the
ingress, conversion, split and interface registers. From the top down, the west column holds bank E's lower-address
macro in R0 with its pins down, bank E's band, its upper-address macro mirrored (MX) with its pins up, and then the
same for bank O. The two pairs face each other at their pinless edges, one row (3.78 um) apart, because abutted macros break the
kit's Metal2 and NWell spacing rules across the shared edge. Each bank's read-modify-write logic is placed in the band
between the pin edges of its two macros, and the band opens east onto the logic column.

.. image:: gsac_anode_placed.png
   :width: 400

Sizes
-----

The outline is sized from the synthesis at ``FIFO_DEPTH`` 64 so that the partition starts at 52% utilization, counted as
standard-cell area over the core area less the macros, before the clock tree and any repair. Scan flops are counted,
because the swap comes before placement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - cells of the synthesis
     - 230,120 um2
     - 12,122 cells, 2,840 of them flops, as layout reads them
   * - cells with scan flops
     - 271,344 um2
     - each flop swapped for its scan twin
   * - core less macros at 52%
     - 521,815 um2
     - 271,344 / 0.52
   * - macros
     - 602,601 um2
     - 4 x 685.49 x 219.77 um
   * - core height
     - 1,088.64 um (288 rows)
     - 4 x 219.77 um of macros, 2 bands of 102.06 um and the 3.78 um gap between the pairs, rounded up to a row
   * - core width
     - 1,032.96 um (2,152 sites)
     - (521,815 + 602,601) / 1,088.64, rounded up to a site
   * - east column
     - 327.47 um
     - core width less the macros and their 20 um east halo
   * - die
     - 1,053.12 x 1,111.32 um
     - core plus 10.08 um (x) and 11.34 um (y), on the site and row grid

Each band is 27 rows (102.06 um) between the pin edges. Rows stop 10 um short of a pin edge, which leaves the router
room to reach the macro pins, and 20 um short of a macro's east edge, so about 82 um of each band holds cells. At the
first placement the bands are about half full (49% in bank E and 50% in bank O, over the rows beside the macros), which leaves room for the hold delay cells that the
macro inputs will need. If a later synthesis moves the cell area by more than 1% of the core, you must derive the east column width
again, because the floorplan check holds utilization to 52% +- 1.

Pins
----

Every signal pin sits on the south edge of the east column, on Metal2 and Metal4, in one stretch for each
interface. The stretches are ordered by data flow, with the read data nearest the banks.

.. list-table::
   :header-rows: 1

   * - Stretch (west to east)
     - Ports
     - Pins
   * - read
     - ``rd_valid``, ``rd_word``, ``rdata_valid``, ``rdata_even``, ``rdata_odd``
     - 76
   * - lock and status
     - ``acq_enable``, ``lock_valid``, ``lock_mass``, ``lock_push``, ``idle``, ``drop_pulse``, ``range_pulse``,
       ``event_pulse``
     - 26
   * - clock and test
     - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 8
   * - calibration
     - ``cal_valid``, ``coef_commit``, ``coef_a``, ``coef_b``, ``coef_c``, ``lock_lo``, ``lock_hi``
     - 136
   * - time stamps
     - ``ts_valid``, ``ts_push``, ``ts_time``
     - 24

Each stretch gets a share of the edge in proportion to its pin count. The supply pins are the TopMetal1 straps, which
the top joins from its TopMetal2 straps.

Power grid
----------

The cell rows have Metal1 rails that join TopMetal1 straps (5 um wide, 75.6 um pitch) directly. The core has no
Metal5 straps, because Metal5 runs along the rows and a strap of one net would cover the rails of the other along
their whole length. Over each macro, Metal5 straps (2 um wide, 20 um pitch) cross the macro's upright Metal4 supply
pins and join the TopMetal1 straps above. The pitch leaves two straps of each net over the periphery supply pins,
which cover only the 47 um next to the macro's pin edge. Signals still cross the west column on Metal5 between the
straps.

Scan
----

Every flop is swapped for its scan twin right after the floorplan, before the grid is built. After the first global
placement the flops are split at the median x into two chains of 1,420 flops, ``scan_in[0]`` to ``scan_out[0]`` in
the west half and ``scan_in[1]`` to ``scan_out[1]`` in the east half. Each chain runs through 30.24 um strips from
south to north, alternating direction, so every link is short. A chain never ends on a synchronizer's first stage
(``*first_stage*``), and repair may put buffers or pairs of inverters into a link. The constant pins of each macro
(256 of them) share tie cells, eight pins to a cell, placed just outside the pin edge, where repair would otherwise
give each pin a cell of its own.

Clock tree and routing
----------------------

The tree of ``clk_core`` is built with at most 8 sinks to a buffer, the cells' fanout limit, in clusters of up to
120 um and with a skew limit of 150 ps. Every clock gate gets its own branch. The SRAM clock pins hang on the same
tree as the registers that feed and capture them, and arrive 0.1 to 0.13 ns before them at the slow corner, which
helps hold at the SRAM inputs and setup of the read data. The constant pins' shared tie cells are kept dont_touch,
so that neither the tree nor the repairs split them again.

After the tree the constraints are read again, so that the port budgets count from the registers' mean clock
arrival, and setup and hold are repaired at the slow and fast corners. Wire estimates use the kit's extraction rules,
and repairs add no buffers against crosstalk, which no limit asks for. The estimates still put the clock tree about
0.55 ns later than extraction does, so hold gets a margin of 0.1 ns after the tree and 0.15 ns on the global routes.
Global routing leaves 65% of Metal1 and Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 unused, so that detailed
routing converges quickly. Antennas are repaired on the global routes with a 30% margin. The rows are filled with
plain fill cells, because decap cells break Metal1 spacing (M1.b) next to the routes.

.. image:: gsac_anode_routed.png
   :width: 400

The picture shows the routed partition without Metal1 and the supply straps. The bank bands carry most of the wiring
between the macros' pin edges and the east column.

The views for the top (``make views-anode``) are the abstract ``gsac_anode.lef``, with every layer up to TopMetal1
closed except the pins, and one Liberty model for each corner, each written in a session that loads only that
corner. The models come from constraints without the ports' driving cell, and with ``scan_en`` and ``test_mode``
free, so that they hold the shift and test arcs too.

Checks
------

``make check-floorplan-anode`` holds the placed design to these targets. It reads the stitched DEF and the DEF of the
first placement, with the flow's settings and the specification's limits, and checks the following:

* utilization of the first placement within 52% +- 1;
* four macros flush with the west core edge, fixed, in R0, MX, R0 and MX from the top, with the planned bands and the
  planned gap between the pairs;
* no cell inside a macro's halo;
* every signal pin on the south edge of the east column on Metal2 or Metal4, and the supply pins on TopMetal1;
* signal layers up to Metal5 and the grid up to TopMetal1;
* every scan flop on exactly one of two chains of equal length, from ``scan_in`` to ``scan_out`` without inversion,
  ending on no synchronizer's first stage, with its scan enable on ``scan_en``.

``make test-check-floorplan`` runs the same check on a broken floorplan (``tests/cases/floorplan_bad.def``) and
passes only if the check fails.

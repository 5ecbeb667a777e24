Top run 02: power grid across the channel
=========================================

The first top-level grid had Metal1 rails in the spine, TopMetal1 straps across them (5 um, 75.6 um pitch) and
TopMetal2 straps along the whole die (12 um wide, 33 um apart), joined to the partitions' TopMetal1 supply straps by a
macro grid. Grid generation finished, but the connectivity check stopped the stage:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 2 block pins.
   The largest: (0.000, 11.340) - (1959.360, 1118.880) um, 0 cell and 2 block pins (first u_anode2/VDD), with a port.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause and fix
-------------

The partitions obstruct TopMetal1 over their whole area, so the top's TopMetal1 straps exist only in the spine. The
TopMetal2 straps over the south partitions, over the spine and over the north partitions then meet no shape that runs
from one part to the next, and each part is fed only through its own partitions. The fix moves the TopMetal1 straps
into VDD-VSS pairs 5 um apart and sets their offset from the channel, so that one pair runs up the middle of the
channel between the west and east partitions over the full height of the core. Every TopMetal2 strap crosses that
pair.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - TopMetal1 pairs 37.8 um apart, none in the channel
     - VDD in two parts, VSS in three
   * - TopMetal1 pairs 5 um apart, one pair in the channel
     - every shape of VDD and VSS connected

TopMetal2 spacing was measured on the grid's DEF with the project's own check:

.. code-block:: text

   check_tm2_spacing: 1706 TopMetal2 shapes, 116 of them wider than 5.0 um
   check_tm2_spacing: every TopMetal2 line wider than 5.0 um keeps 5.0 um over runs of 50.0 um

The same check refuses two 12 um straps 3 um apart over 250 um (``make test-check-tm2``). Static IR drop was not
analysed, because it needs the workload's power of both levels.

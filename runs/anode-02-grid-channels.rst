Anode run 02: power grid without core Metal5 straps
===================================================

The first grid had Metal1 rails, Metal5 straps along the rows (2 um, 60.48 um pitch) and TopMetal1 straps across them
(5 um, 75.6 um pitch), joined Metal1 to TopMetal1 and Metal5 to TopMetal1. Grid generation stopped, because it could
not join the VSS rails of many strips of the east column to the straps above.

Cause and fix
-------------

Metal5 runs along the rows, like the Metal1 rails. Where a Metal5 strap of one net lies over a rail of the other, the
rail's via stacks to TopMetal1 are blocked along its whole length, so the rail is cut off. The fix drops the Metal5
straps from the core grid. The rails join TopMetal1 directly, and Metal5 stays only over the macros, where its straps
cross the macros' upright Metal4 supply pins.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal1, Metal5 and TopMetal1 in the core
     - no grid, rails cut off
   * - Metal1 and TopMetal1 only
     - grid built, the four macros cut off from VDD
   * - Metal1 and TopMetal1, Metal5 straps (2 um, 20 um pitch) over each macro
     - every shape of VDD and VSS connected

IR drop of this grid was not analysed, because it needs the workload's power.

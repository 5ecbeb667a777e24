Top run 08: port buffers kept through repair
============================================

Run 07's sign-off found the raw resets entering logic with no port buffer, because setup repair after the tree had
removed the buffers that the clock stage put in. The repairs now keep a buffer at every port, and the top was taken
again from synthesis, since the RTL had changed in the meantime. The partition's views and GDS were those of run 07.

After repair each reset port drives one buffer (``load_slew3217`` on ``rst_core_n``, ``rebuffer68`` on
``rst_axi_n``, ``rebuffer73`` on ``rst_host_n``). The layout was checked with ``--only``
antenna, electrical, slack, routing and placement, which found no miss:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - ports meeting logic without a buffer
     - 3
     - 0
   * - nets over the antenna ratio
     - 1 (239 against 200, into ``u_anode1/coef_c[16]``)
     - 0
   * - setup and hold slack, sign-off
     - +0.891 and +0.075 ns
     - +0.910 and +0.088 ns
   * - placed cells of the top, fill aside
     - 19,182 (355,927 um2)
     - 19,240 (356,856 um2)
   * - detailed routing
     - no violation
     - no violation

Open points
-----------

The antenna miss of run 07 went away with the new routes, not with a cure. The diodes beside the partitions' inputs
can still join a net above the layer that reaches the pin, and the router's own check would not show it. No whole
sign-off has run on this layout: gatesim, levels, DRC, LVS and the drop were last judged on run 07's layout.

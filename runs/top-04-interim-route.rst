Top run 04: clock trees and routing on the interim views
=========================================================

This run took the placed top from run 03 through the clock trees, timing repair, global and detailed routing and
fill. The partition's own views did not exist yet, so it used the interim abstract and timing views from the
partition's placement, whose clock pin has no insertion delay and about 2 pF of load. Its purpose was to bring up
the late stages and to see what they cost.

Clock trees
-----------

The three trees were built from their ports with leaves of at most eight pins. The stream macros' clock pins were
taken off their clocks for the build and hung afterwards on a net of their own clock's tree, the one whose timed
arrival came nearest the registers around each port:

.. code-block:: text

   == u_stream_fifo.u_lane0/u_macro/A_CLK on clknet_leaf_61_clk_core, 60.9 um from its driver, 0.010 ns off the registers' 3.335 ns
   == u_stream_fifo.u_lane1/u_macro/B_CLK on clknet_16_4_0_clk_host, 533.9 um from its driver, 0.106 ns off the registers' 2.415 ns

The ``clk_host`` tree has no leaf near the east macro's read port, because its registers sit at the east end of the
spine, so that pin came 0.1 ns early. The interim view's 2 pF clock pin gave each partition a clock slew of 0.84 ns
against its limit of 0.6 ns. That load belongs to the view, not to the partition after its own tree.

Cause and fix
-------------

The first global route met setup by -0.045 ns, and after repair on the global routes it missed by 0.351 ns:

.. code-block:: text

   Endpoint: u_lock_update.u_outcome_gate.u_cell (rising clock gating-check end-point clocked by clk_core)
     0.723   11.418 v hold6342/X (sg13g2_dlygate4sd3_1)
    -0.351   slack (VIOLATED)

The tree reaches the clock gates about 0.9 ns ahead of the registers, so gate enables have little setup slack. A hold
margin of 0.1 ns at every end made hold repair put over 1 ns of delay cells on this enable. The 0.1 ns margin is
now added at the stream macros' clock pins alone, as extra hold uncertainty, and the other ends keep 0.03 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.1 ns hold margin everywhere
     - 0.1 ns at the macros, 0.03 ns elsewhere
   * - setup WNS after repair on global routes
     - -0.351 ns
     - +0.007 ns
   * - hold WNS after repair on global routes
     - +0.100 ns
     - +0.083 ns
   * - hold buffers at the repair stage
     - 1,080
     - 1,204

With the fix the route went on. Global routing left no edge over its raw capacity (9,914 edges over the adjusted
capacity, all with free tracks), detailed routing ended with no violation after 186 s, and the antenna check found
none. Diodes went beside the 712 partition inputs and the 551 gates that the partitions drive.

Open points
-----------

The timing of the filled layout was read after ``extract_parasitics`` alone, which doesn't annotate the timer here.
Its figures (clock latency 2.66 ns where the estimates gave 3.5 ns, hold -0.367 ns into ``u_lane1``) are therefore
not used. Two changes follow for the next run: the final stage reads its own SPEF back, and the estimates read the
kit's extraction rules, so that placement and global routes foretell the extracted wires. No GDS and no sign-off
were made on the interim views.

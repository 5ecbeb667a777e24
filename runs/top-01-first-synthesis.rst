Top run 01: first synthesis
===========================

The first synthesis of ``gadulka_sac`` read the whole RTL of the top against the slow corner of the installed kit, with
the layout constraints (``flow.sdc``). The four partitions stood as black boxes with the ports of their RTL, and the
two stream FIFO macros came from the kit.

Cause and fix
-------------

The first run missed every clock by almost 3 ns, and synthesis then relaxed the whole design towards what it could
reach:

.. code-block:: text

   [FLOW-040] 13150 cells, 3178 of them registers, area 553209.4; the clock of 8.69 ns is missed by 2.87 ns,
   at clk_core, clk_host by 2.69 ns, clk_axi by 2.97 ns
   [FLOW-046] the latest path runs from test_mode to u_lock_update.lock_m1[0]$_DFF_PP0_/RESET_B

Two things in the constraints caused it. With ``test_mode`` left free, the reset bypass of every reset synchronizer
was timed as a functional path from the pin to every clear pin of the die. And ``scan_en`` and ``test_mode`` had input
delays on all three clocks, so paths launched by ``clk_host`` at the pins were timed into ``clk_core`` and ``clk_axi``
registers with an edge distance of a fraction of a nanosecond (those paths started at 9.884 ns).

The layout constraints now hold ``test_mode`` at 0, as both sign-off modes hold it constant, and the shift mode times
the bypass in sign-off. ``scan_en`` and ``test_mode`` count from ``clk_core`` only, and the layout constraints bound
``scan_en`` into the host domain with a maximum delay of one core period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells of the top's own logic
     - 13,144
     - 13,036
   * - own cell area
     - 251,909 um2
     - 250,510 um2
   * - flops, clock gates
     - 3,178, 108
     - 3,178, 108
   * - slack by the estimate of the layout
     - -2.87 ns
     - +0.01 ns
   * - worst slack, ideal clocks and fanout wires
     - -3.985 ns (TNS -12,681.9 ns)
     - -1.139 ns (TNS -89.2 ns)
   * - withdrawn macro in the netlist
     - none
     - none

After the fix the latest path by the estimate runs from ``u_lock_update.u_divider_b.shift[0]`` to the enable of
``u_lock_update.u_outcome_gate``. The planned 13,000 cells for the top's own logic hold.

Open points
-----------

Synthesis warns (MAP-008) that the test-mode choice ahead of the clears in ``gsac_reset_sync`` is built of gates. It
can glitch only when ``test_mode`` changes, which it does not in use. No equivalence check was run on this netlist.

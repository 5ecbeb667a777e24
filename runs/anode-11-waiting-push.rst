Anode run 11: a push that waits for a full FIFO, and views with their wires
==========================================================================

The testbench found that a second push into a full input FIFO got no entry: the write pointer wrapped onto the read
pointer, the oldest waiting stamp was lost and the partition never went idle again::

    push_fifo: anode 0 offered 64 stamps but EVENTS 63 + DROPS 0 + RANGE 0 = 63
    time-out waiting for the design to go idle (STATUS 00000411)

The ingress now keeps a count of pushes that find the FIFO full (up to 15) and writes each into the next free entry,
refusing stamps meanwhile. This run rebuilds the partition from that RTL. It also writes the timing views from the
extracted wires: the views of runs 08 to 10 were written right after extraction, which the router's timing does not
see until a SPEF is read back, so their clock-to-output arcs lacked the wires (``clk_core`` to ``lock_push`` read
2.22 ns at the slow corner, 3.07 ns with them). The top was rebuilt on the new views (run top-09).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 10
     - Run 11
   * - synthesized cells
     - 12,118
     - 12,160
   * - placed cells, fill aside
     - 15,685
     - 15,292
   * - setup slack, functional, slow
     - +0.606 ns
     - +0.765 ns
   * - hold slack, functional, fast
     - +0.133 ns
     - +0.119 ns
   * - clock latency and skew
     - 2.45 ns, 128 ps
     - 2.48 ns, 104 ps
   * - power on the workload, static drop
     - 16.19 mW, 0.031%
     - 16.63 mW, 0.044%
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20

The whole sign-off run says SIGNOFF PASS with 30 checks passed. The first run on this layout failed only ``record``,
because the power and the count of excepted endpoints had moved with the RTL; a run with ``--record`` wrote them,
and the last run, after the testbench's final change, compares them and passes. The drop is judged with ideal supplies at the partition's TopMetal1 pins, which the top
feeds, so the top's own drop adds to it.

Sign-off report of the last whole run, after the testbench's final change (``signoff run signoff/gsac_anode.toml``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  placement    3 of 3 items passed, 5 s
    PASS  structure    6 of 6 items passed, 7 s
    PASS  antenna      1 of 1 items passed, 14 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  crossings    4 of 4 items passed, 39 s
    PASS  bench        15 of 15 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 50 s
    PASS  macros       7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  corners      12 of 12 items passed, 50 s
    PASS  electrical   19 of 19 items passed, 50 s
    PASS  slack        39 of 39 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  constrained  19 of 19 items passed, 103 s
    PASS  clocks       10 of 10 items passed, 103 s
    PASS  exceptions   3 of 3 items passed, 103 s
    PASS  sdc          20 of 20 items passed, 103 s
    PASS  routing      6 of 6 items passed, 131 s
    PASS  power        3 of 3 items passed, 150 s
    PASS  lvs          10 of 10 items passed, 174 s
    PASS  ir           2 of 2 items passed, 212 s
    PASS  rtl          7 of 7 items passed, 213 s
    PASS  gatesim      24 of 24 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 319 s
    PASS  drc          3 of 3 items passed, 384 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gsac_anode: 30 passed; not applicable: frozen, rebuilt, levels, faults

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
     - 27 of 30, 19 of 20

The whole sign-off run (``signoff run signoff/gsac_anode.toml --record``) says SIGNOFF PASS with 29 checks passed.
Its first run failed only ``record``, because the power and the count of excepted endpoints had moved with the RTL;
the second run recorded them. The drop is judged with ideal supplies at the partition's TopMetal1 pins, which the top
feeds, so the top's own drop adds to it.

Sign-off report (``signoff run signoff/gsac_anode.toml``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  antenna      1 of 1 items passed, 18 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  parasitics   3 of 3 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  corners      12 of 12 items passed, 62 s
    PASS  electrical   19 of 19 items passed, 62 s
    PASS  bench        15 of 15 items passed, 62 s
    PASS  slack        39 of 39 items passed, 62 s
    PASS  crossings    4 of 4 items passed, 63 s
    PASS  macros       7 of 7 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  exceptions   3 of 3 items passed, 106 s
    PASS  clocks       10 of 10 items passed, 106 s
    PASS  constrained  19 of 19 items passed, 106 s
    PASS  sdc          20 of 20 items passed, 106 s
    PASS  routing      6 of 6 items passed, 152 s
    PASS  power        3 of 3 items passed, 176 s
    PASS  rtl          7 of 7 items passed, 199 s
    PASS  lvs          10 of 10 items passed, 221 s
    PASS  ir           2 of 2 items passed, 255 s
    PASS  gatesim      24 of 24 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 352 s
    PASS  drc          3 of 3 items passed, 387 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gsac_anode: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top run 09: rebuilt on the partition's views with wires, and signed off
=====================================================================

The partition of run anode-11 brought two changes to the top: its RTL holds a push that finds the input FIFO full, and
its timing views now include the extracted wires, which put its clock-to-output arcs about 0.85 ns later than the
views of runs 06 to 08 did. Nothing in the top's flow changed. Every stage reran from synthesis, because the digests
of the partition's views had changed.

The clock tree, balanced against the new views, puts the top's registers at 5.26 ns of latency. Detailed routing
ended with no violation and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 07
     - Run 09
   * - setup slack, functional, slow
     - +0.891 ns
     - +1.001 ns
   * - hold slack, functional, fast
     - +0.075 ns
     - +0.063 ns
   * - placed cells of the top, fill aside
     - 19,182
     - 19,081
   * - clock latency and skew of the top's registers
     - 4.93 ns, 347 ps
     - 5.26 ns, 137 ps
   * - static drop, with the partitions' power
     - 0.062%
     - 0.062%
   * - verdict
     - FAIL (antenna, electrical, levels, lvs, mutants)
     - PASS, 31 checks

The first whole run of this layout failed only ``levels``: the partition's own run now passed, so the pending row
for it had nothing under it and had to go. The second run, with the row removed, says SIGNOFF PASS. The kit's extra
DRC rules and the density rules were not run (``decks.extra_rules = false``, which the sign-off allows over 10,000
cells); the run prints that on every report.

Flat timing across both levels (``make flat-timing``), on the sign-off runs' netlists and parasitics, passes in both
modes at both corners. Its worst setup path (+0.764 ns at the slow corner) is inside a partition, from
``u_convert.active_c`` to ``u_convert.ct_high``; the worst hold is +0.058 ns at the fast corner. The first flat run,
on the views without wires, had read -2.22 ns of setup and -0.87 ns of hold across the partition boundary.

Sign-off report of the last whole run, after the testbench's final change (``signoff run signoff/gadulka_sac.toml``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  placement    3 of 3 items passed, 7 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 22 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  bench        17 of 17 items passed, 40 s
    PASS  crossings    6 of 6 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  macros       11 of 11 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 72 s
    PASS  slack        45 of 45 items passed, 72 s
    PASS  corners      12 of 12 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  rtl          6 of 6 items passed, 176 s
    PASS  constrained  19 of 19 items passed, 176 s
    PASS  clocks       22 of 22 items passed, 178 s
    PASS  exceptions   3 of 3 items passed, 181 s
    PASS  sdc          22 of 22 items passed, 184 s
    PASS  routing      6 of 6 items passed, 235 s
    PASS  power        5 of 5 items passed, 245 s
    PASS  ir           2 of 2 items passed, 272 s
    PASS  gatesim      24 of 24 items passed, 281 s
    PASS  lvs          11 of 11 items passed, 351 s
    PASS  drc          3 of 3 items passed, 367 s
    PASS  mutants      2 of 2 items passed, 442 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gadulka_sac: 31 passed; not applicable: frozen, rebuilt, faults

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

Clean run 01: make signoff from a fresh clone
=============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` ran from a fresh clone of commit 41595a3
with an empty build folder, start to end, in 44 min 39 s. It built the kit, both levels to GDS and views (the
partition first), signed off each level, ran the top's extra DRC rules and every own check, and collected the
hand-off. Its partition run is anode-12 and its top run top-10. ``--record`` wrote their figures to
``runs/signoff.csv``, so the ``record`` check printed N/A. The clone has no lock folder beside it, so ``lock``
printed N/A as well; it passes in the working repository.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/gsac_anode.toml`` (anode-12)
     - SIGNOFF PASS, 29 checks, ``goals`` 3 of 3 (die 1,170,353 um2 within 1,164,000 to 1,176,000), ``faults`` 5
       of 5
   * - ``signoff run signoff/gadulka_sac.toml`` (top-10)
     - SIGNOFF PASS, 30 checks, ``goals`` 4 of 4 (die 5,707,740 um2, at most 5,736,000), ``levels`` and ``faults``
       9 of 9
   * - ``make drc-extra-top``
     - pass, 862 rules, no marker, 547 s
   * - own checks
     - every one passed: scan shift of 2 and 12 chains, four-state reset at both levels, flat timing in both modes,
       level figures, TopMetal2 spacing (116 wide lines), no withdrawn macro in 26 netlists, the model comparison
       and its bad inputs, the hand-off SDCs in a clean session and their bad inputs, the integration figures' bad
       inputs, and the hand-off with its manifest

The partition's layout and figures equal those of run anode-11 (setup +0.765 ns, hold +0.119 ns, 15,292 placed
cells): the assertions that came back into its RTL change no netlist. The top changed with the partition's views,
now written from the sign-off's extraction, with the cut-back abstract, the slew bound at the stream macros' clock
pins, the antenna repair after detailed routing and the slew margin of the routed repair.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-09
     - top-10
   * - setup slack, functional, slow
     - +1.001 ns
     - +0.360 ns
   * - hold slack, functional, fast
     - +0.063 ns
     - +0.084 ns
   * - placed cells of the top, fill aside
     - 19,081
     - 19,215
   * - mean clock latency of the top's registers, slow
     - 5.26 ns
     - 5.24 ns
   * - static drop
     - 0.062%
     - 0.064%
   * - power, workload, typical
     - 75.3 mW
     - 74.6 mW

The worst setup path of the top is now an input port path, ``ts0_time[0]`` into ``u_landing.landed_time[0]``. It
carries two hold delay cells (1.29 ns at the slow corner), and the landing register's clock arrives 0.52 ns ahead of
the mean register arrival that the time stamps' budget counts from. Flat timing reads +0.465 ns of setup there,
because its port budgets count from a mean that includes the partitions' registers.

The partition's model against flat timing (``make model-compare``): off the port paths, the model is at most 4 ps
optimistic for setup at the slow corner and 3 ps for hold at the fast corner; with the views of run anode-11 it had
been up to 208 ps optimistic for setup. The test ports' figures move with their budgets, up to 92 ps.

The stand-alone hand-off SDCs in a clean OpenSTA session (``make check-handoff-sdc``), 66 figures over both levels,
modes and three corners, all within 10 ps of the sign-off; the largest difference is 1.02 ps:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Figure
     - Sign-off
     - Clean session
   * - ``gsac_anode``, func, slow
     - setup
     - 0.76499
     - 0.76499
   * - ``gsac_anode``, func, fast
     - hold
     - 0.11858
     - 0.11858
   * - ``gadulka_sac``, func, slow
     - setup
     - 0.36021
     - 0.35919
   * - ``gadulka_sac``, func, fast
     - hold
     - 0.08432
     - 0.08503

Excerpt of the top's report::

    PASS  mutants      2 of 2 items passed, 590 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 14 s
    SIGNOFF PASS gadulka_sac: 30 passed; not applicable: lock, frozen, rebuilt, record

Not run here: the kit's density rules, which fail without fill (run top-09 extra DRC), and ``--release``, which the
release run adds.

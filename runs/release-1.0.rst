Release 1.0 run
===============

The release run repeated ``make signoff THREADS=8`` from a fresh clone of the release commit 5574fc6 with an empty
build folder, without ``--record``, and then ran ``signoff run signoff/NAME.toml --release`` at both levels on the
same build. Its partition run is anode-13 and its top run top-11. A CI run went beside it, which made it slower than
run clean-01.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - passed, start to end
     - 56 min 45 s
   * - ``signoff run signoff/gsac_anode.toml`` (anode-13)
     - SIGNOFF PASS, 30 checks, ``record`` 19 of 19
     -
   * - ``signoff run signoff/gadulka_sac.toml`` (top-11)
     - SIGNOFF PASS, 31 checks, ``record`` 19 of 19
     -
   * - ``make drc-extra-top``
     - pass, no marker
     - 695 s
   * - own checks and ``make handoff``
     - every check passed; 23 files in ``build/handoff`` with the manifest
     -
   * - ``signoff run signoff/gsac_anode.toml --release``
     - SIGNOFF PASS, 30 checks
     - 8 min 43 s
   * - ``signoff run signoff/gadulka_sac.toml --release``
     - SIGNOFF PASS, 31 checks
     - 12 min 11 s

Both levels' final DEFs and the partition's GDS are byte for byte those of run clean-01, and every figure of the
sign-off reports is the same, the testbench's simulation time aside. So every figure in the README, the integration
notes and *Verification* that names anode-12 or top-10 holds for this run as well.

At a release the sign-off leaves out the extra DRC rules of a design over 10,000 cells (``make drc-extra-top`` ran
them) and the extra bench runs: the top's coverage is then 99.0% of lines and 98.3% of branches, and its mutants
26 of 30 and 19 of 20, as in the whole run. ``lock`` printed N/A in the clone, which has no lock folder beside it.

Excerpt of the top's release run::

    PASS  mutants      2 of 2 items passed, 699 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 28 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gadulka_sac: 31 passed; not applicable: lock, frozen, rebuilt

Top run 09, extra DRC rules and density rules
=============================================

The whole sign-off of the top leaves out the kit's extra DRC rules (``decks.extra_rules = false``). They were run once
on the GDS of run top-09 in a run of their own, ``make drc-extra-top`` with ``signoff/gadulka_sac_drc.toml`` and four
threads, and once more with the density rules as well (``make drc-density-top``, ``signoff/gadulka_sac_density.toml``).
The partitions are black boxes at the top, and their own runs (anode-11) ran the extra rules inside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Time
     - Verdict
   * - extra rules
     - 862 KLayout rules, main and extra
     - 598 s
     - pass, no marker in any report
   * - extra and density rules
     - the same, and the density deck
     - 1,176 s
     - fail, 11 density rules

Report of the extra rules::

    PASS  drc          3 of 3 items passed, 598 s
            note: black boxes, not checked inside: gsac_anode (passed in build/signoff/gsac_anode/report.json)
            note: density was not checked

The density rules fail because neither level carries metal or Activ fill. The block leaves fill to the chip's
finishing step, after which the chip must extract its parasitics again. The global densities of the top's GDS,
partitions and SRAMs included, from the density deck's table:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 34.71%
     - 35% to 55% (AFil.g)
   * - GatPoly
     - 18.14%
     - at least 15%
   * - Metal1
     - 31.39%
     - 35% to 60% (M1.j)
   * - Metal2
     - 24.07%
     - 35% to 60% (M2.j), and 25% in every 800 um window (M2Fil.h, 19 windows below)
   * - Metal3
     - 28.26%
     - 35% to 60% (M3.j), M3Fil.h (3 windows below)
   * - Metal4
     - 26.81%
     - 35% to 60% (M4.j), M4Fil.h (9 windows below)
   * - Metal5
     - 13.21%
     - 35% to 60% (M5.j), M5Fil.h (30 windows below)
   * - TopMetal1
     - 12.82%
     - 25% to 70% (TM1.c)
   * - TopMetal2
     - 26.30%
     - 25% to 70%

A stricter copy of the kit's antenna deck, made at run time outside the repository, which excuses a net only by a
diode of over 0.16 um2, was also run once on the same GDS (KLayout, one core, about 10 minutes). It reported no
marker. It is not part of the project's checks.

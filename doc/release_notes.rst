Release notes
=============

Release 1.0
-----------

Gadulka-SAC 1.0 is the four-anode spectrum accumulator closed on IHP SG13G2 at 115 MHz in two levels, four hardened
``gsac_anode`` partitions and the ``gadulka_sac`` top, with 18 SRAM macros of 512 x 32. The figures below come from
the release run (*Runs*, release-1.0), a ``make signoff`` from a fresh clone of the release commit 5574fc6 with
eight threads, followed by ``signoff run signoff/NAME.toml --release`` at both levels.

Hand-off
~~~~~~~~

``make handoff`` collects the views into ``build/handoff`` with ``manifest.tsv``, which lists every file with its
level, kind, corner, source and SHA-256. *Integration notes* describes each.

.. list-table::
   :header-rows: 1

   * - View
     - ``gsac_anode``
     - ``gadulka_sac``
   * - GDS
     - the partition with its four SRAMs
     - the die with the partitions and the stream FIFO's SRAMs merged in
   * - LEF abstract
     - obstructions cut back to the pins, supply pins on TopMetal1
     - obstructions cut back to the pins, supply pins on TopMetal2
   * - Liberty
     - slow, typical and fast, from the sign-off's extraction of each corner
     - the same
   * - netlist and SPEF
     - the routed netlist, the sign-off's extraction at each corner
     - the same
   * - SDC
     - one stand-alone file for ``func`` and one for ``shift``
     - the same
   * - kit set-up
     - ``kit/install_kit.py``, which installs the memory release without the withdrawn macro
     -

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - ``gsac_anode``
     - ``gadulka_sac``
   * - whole sign-off
     - SIGNOFF PASS, 30 checks (anode-13)
     - SIGNOFF PASS, 31 checks (top-11)
   * - ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - the top's extra DRC rules
     -
     - pass, no marker
   * - own checks
     - every check passed, both levels
     -

Listed misses
~~~~~~~~~~~~~

* The kit's density rules fail at the top, because neither level carries metal or Activ fill, which the chip adds.
* The lock tracker's overflow at 2\ :sup:`24` events and a drop counter's saturation at 2\ :sup:`32` are reached by
  no bench run, so their two mutants survive at the top. Six other survivors change no output that any input can
  reach.
* 140 compare points of the partition's RTL check rest on 20,000 random cycles rather than proof.
* The router ends the top's detailed route with a few Metal4 spacing markers beside partition pins, against the
  abstract's obstruction there; the GDS is clean.
* Scan shift power is an estimate, and the router's power and the sign-off's differ by about a factor of two in the
  flip-flops' clock pins.
* Flat timing across both levels runs in the router, whose port budgets count from a mean clock arrival that
  includes the partitions' registers, so its port paths differ from the sign-off's.

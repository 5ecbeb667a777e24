Release notes
=============

Release 1.1
-----------

Gadulka-SAC 1.1 adds a per-anode disable, ``CTRL.ANODE_DIS[3:0]``, so that an anode whose TDC channel fails or turns
noisy can be left out of the summed spectrum, the counters and lock tracking. A disabled anode is left out from the
next push, whole pushes at a time, and a spectrum holds the anodes that were enabled when its readout started.
*Gadulka-SAC interface* gives the field and every case where a change meets other requests. The bits reset to 0, so
release 1.0 software, which writes ``CTRL`` as a whole word with bits 7 to 4 at 0, runs unchanged. Ports, pins,
outlines and the partition's function are those of release 1.0.

The ECO
~~~~~~~

The release is an ECO of release 1.0's routed databases, which make rebuilds from the release commit 5574fc6 in
``build/release-1.0``. Only the top's RTL changed. The partition's ECO adds spare cells and decap. The top's ECO
adds the disable's registers and logic from a patch of the new netlist against release 1.0's, delay cells for hold,
buffers for the nets that the reroute lengthened, spare cells and decap, and merges the partition's ECO GDS
(*Gadulka-SAC specification*, ECO of release 1.0). The figures are those of run clean-02 (partition sign-off run
anode-14, top run top-12).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gsac_anode``
     - ``gadulka_sac``
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 1,568, 0, 0, 0
     - 2,287, 0, 0, 0
   * - nets rerouted (sign-off ``frozen``)
     - 656
     - 2,833
   * - patch: new cells, endpoints rewired, new registers
     - none
     - 447, 264, 13
   * - released cells left without load, kept in place tied low
     - none
     - 83
   * - delay cells for hold, buffers for slew and capacitance, clock buffers
     - none
     - 1, 10, 4
   * - spare cells (ties included), fewest within 100 um of a placed cell
     - 1,568, 30
     - 1,792, 30
   * - decap cells, capacitance
     - 7,433, 172.3 pF
     - 4,666, 113.1 pF
   * - new cells over pre-existing Metal1 or Via1 of a signal net
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``gsac_anode`` 1.0
     - ``gsac_anode`` 1.1
     - ``gadulka_sac`` 1.0
     - ``gadulka_sac`` 1.1
   * - setup slack at slow (ns)
     - +0.765
     - +0.760
     - +0.360
     - +0.172
   * - hold slack at fast (ns)
     - +0.119
     - +0.119
     - +0.084
     - +0.043
   * - placed cells: function, spares, decap
     - 15,292, 0, 0
     - 15,292, 1,568, 7,433
     - 19,215, 0, 0
     - 19,786, 1,792, 4,666
   * - power (mW, workload)
     - 16.63
     - 16.65
     - 74.62
     - 74.77
   * - static drop (%)
     - 0.044
     - 0.081
     - 0.064
     - 0.064

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - ``gsac_anode``
     - ``gadulka_sac``
   * - whole sign-off in ``make signoff`` (clean-02), ``frozen`` and ``equiv`` among the checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks, ``levels`` on the partition's ECO GDS
   * - ``signoff run --release``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks
   * - the top's extra DRC rules on the ECO GDS
     -
     - pass, no marker (717 s)
   * - own checks, in ``make signoff``
     - every one passed
     -

Misses and open items
~~~~~~~~~~~~~~~~~~~~~

* Spare cells are about 10% of each level's cells, not the plan's 4%. A grid at 4% left cells with no spare within
  100 um, and the need sets the count (*Gadulka-SAC specification*, Spare cells).
* The sign-off's default mutant draw holds no mutant of the new logic. It was mutated by hand in the simulator
  (53 mutants, 49 caught, four that no input can reach), which no sign-off run repeats (*Verification*).
* The router rerouted 2,833 nets of the top and 656 of the partition beside the new wires (sign-off ``frozen``), more
  than the ECO touched, and the ECO report lists the start nets among them. No start cell moved.
* The top's worst setup path is now the time stamp valid bit into the landing registers, through the two delay
  cells that release 1.0's hold repair put there and the new disable gate.
* The misses of release 1.0 stand: no metal or Activ fill, the two long-counter mutants, 140 compare points of the
  partition's RTL check on random cycles, the router's Metal4 markers at partition pins.

The hand-off holds the same views as release 1.0, built from the ECO databases.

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

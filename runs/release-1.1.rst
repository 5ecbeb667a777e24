Release 1.1 run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` ran from a fresh clone of commit 8dcf508
with an empty build folder, start to end, in 65 min 45 s (run clean-02). It rebuilt release 1.0 from the release commit
5574fc6 in ``build/release-1.0``, made both ECOs from its routed databases, built the ECO layouts' GDS and views,
signed off each level, ran the top's extra DRC rules and every own check, and collected the hand-off. Its partition
run is anode-14 and its top run top-12. ``--record`` wrote their figures to ``runs/signoff.csv``, so ``record``
printed N/A. Then ``signoff run signoff/NAME.toml --release`` ran at both levels on the same build.

At the release the sign-off leaves out the extra DRC rules of a design over 10,000 cells (``make drc-extra-top`` ran
them) and the extra bench runs. ``lock`` passed, since the clone lay beside the lock folder.

The rebuilt release 1.0 top gives the release's sign-off slack (setup +0.360 ns, hold +0.084 ns, ``--only
slack,size`` in the release's own configuration), and two rebuilds of release 1.0 and of both ECOs gave byte-identical
DEFs, so the ECO starts from the released layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/gsac_anode.toml`` (anode-14)
     - SIGNOFF PASS, 31 checks, ``frozen`` 4 of 4 against release 1.0's partition
   * - ``signoff run signoff/gadulka_sac.toml`` (top-12)
     - SIGNOFF PASS, 32 checks, ``frozen`` 4 of 4 against release 1.0's top, ``levels`` on the partition's ECO GDS
   * - ``make drc-extra-top`` on the ECO GDS
     - pass, the kit's extra rules with no marker, 717 s
   * - own checks
     - every one passed: scan shift of the final netlists (2 and 12 chains, spare flops set aside), the ECO report faults, the decap capacitance and spare tables with their bad inputs, four-state reset at both levels, flat timing in both modes (setup +0.281 ns, hold +0.042 ns), level figures, TopMetal2 spacing, no withdrawn macro in 30 netlists, the model comparison, the hand-off SDCs (66 figures within 10 ps) and their bad inputs, the integration figures' bad inputs, and the hand-off with 23 files
   * - ``signoff run signoff/gsac_anode.toml --release``
     - SIGNOFF PASS, 32 checks with ``record``, 9 min 35 s
   * - ``signoff run signoff/gadulka_sac.toml --release``
     - SIGNOFF PASS, 33 checks with ``record`` and ``levels``, 12 min 45 s

ECO figures
-----------

The ``frozen`` figures come from the sign-off runs and the rest from each level's ECO report
(``build/LEVEL/eco.report.rpt``) and stage log.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gsac_anode``
     - ``gadulka_sac``
   * - cells added, removed, resized, moved
     - 1,568, 0, 0, 0
     - 2,287, 0, 0, 0
   * - nets rerouted
     - 656
     - 2,833
   * - patch cells, endpoints rewired, new registers and clock gates
     - none
     - 447, 264, 13 and 2
   * - released cells left without load, kept in place tied low through new tie cells
     - none
     - 83, 33 tie cells
   * - diodes beside new gates on partition outputs
     - none
     - 76
   * - clock buffers, buffers for slew and capacitance, delay cells for hold
     - none
     - 4, 10, 1
   * - spare cells, fewest and mean within 100 um of a placed function cell
     - 1,568, 30, 51.2
     - 1,792, 30, 58.2
   * - decap cells, area, capacitance
     - 7,433, 66,062 um2, 172.3 pF
     - 4,666, 43,003 um2, 113.1 pF
   * - new cells over start Metal1 or Via1 of a signal net
     - 0
     - 0
   * - start cells moved or removed (ECO report)
     - 0
     - 0

*Gadulka-SAC specification*, Spare cells, gives the spare table by type (``doc/generated/spares.rst``).

Release 1.0 against the ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gsac_anode`` 1.0 (anode-13)
     - ``gsac_anode`` 1.1 (anode-14)
     - ``gadulka_sac`` 1.0 (top-11)
     - ``gadulka_sac`` 1.1 (top-12)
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
   * - placed cells (spares among them)
     - 15,292
     - 16,860 (1,568)
     - 19,215
     - 21,578 (1,792)
   * - decap cells, apart from the placed cells
     - 0
     - 7,433
     - 0
     - 4,666
   * - power at the sign-off's workload (mW)
     - 16.63
     - 16.65
     - 74.62
     - 74.77
   * - static drop (%)
     - 0.044
     - 0.081
     - 0.064
     - 0.064

The top's worst setup path is now the time stamp valid bit ``ts0_valid`` into ``u_landing.landed_valid[0]``:
release 1.0's hold repair put two delay cells of 0.64 ns each on it, and the disable gate in front of the register
adds 0.19 ns, which leaves +0.172 ns. The ECO's hold repair found the new ``CTRL`` bits' scan input the only miss,
by 6 ps, and mended it with one delay cell; hold at the fast corner is +0.043 ns.

How the top's ECO got there
---------------------------

The first ECO layouts met setup but missed hold by up to 0.8 ns, failed the clock slew limit at the new registers
(up to 427 ps at the typical corner against 150) and broke the fanout, slew and capacitance limits on about 20 nets.
Four causes were found and fixed in the stage:

* A new clock pin took the nearest net of its clock tree, often a long one, and a new clock gate drove its four
  registers alone across up to 200 um. New clock gates now take their clock from the net of the nearest existing
  clock gate, and every group of new registers is driven through a clock buffer beside its clock net's driver.
* Reset and scan enable pins took the nearest net of their trees, which included the port nets. They now take the
  net of the nearest pin of their own kind, and an input port's net feeds its input buffer alone.
* The new loads pushed some nets past the fanout limit of 8. A new pin now joins a net of the tree with fewer than 8
  loads where there is one, and design repair on the extracted routes, with the sign-off's 15% margin, mends the
  rest. A start cell that it resizes keeps its place, and where no free site lies beside it a buffer splits its net
  instead (two nets).
* The rerouted wires of a shared SRAM tie net broke the antenna rule, and the tie net's dont_touch kept the repair
  off it. Tie nets are now released while antennas are repaired.

Layouts
-------

.. image:: ../doc/gsac_anode_routed.png
   :alt: Routed gsac_anode after the ECO

.. image:: ../doc/gadulka_sac_routed.png
   :alt: Routed gadulka_sac after the ECO

Excerpt of the top's release run::

    PASS  equiv        6 of 6 items passed, 88 s
    PASS  frozen       4 of 4 items passed, 103 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       9 of 9 items passed, 34 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gadulka_sac: 33 passed; not applicable: rebuilt

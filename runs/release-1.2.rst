Release 1.2 run
===============

Release 1.2 is signed off by run clean-05 (see Cause, and the corrected run clean-05): SIGNOFF PASS at both levels
(anode-16, top-14). Run clean-04, recorded first below as it was seen, left both levels open on a wrong partition
configuration.

``make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` ran from a fresh clone of commit 3848c7b,
with ``build/`` an empty folder linked under /var/cache, start to end in 94 min 37 s (run clean-04). It rebuilt release
1.1 from its commit 8dcf508 at 8 threads, whose make rebuilt release 1.0 from 5574fc6 and repeated release 1.1's ECO,
and found both levels equal to the committed digests (``flow/release-1.1.digests.tsv``) before the ECO. It then copied
release 1.1's partition, made the top's metal-only ECO, built its GDS and views, signed off each level (partition run
anode-15, top run top-13), ran the top's extra DRC rules and every own check, the last of which, the hand-off, stopped (below). Then
``signoff run signoff/NAME.toml --release`` ran at both levels on the same build.

A rehearsal from a fresh clone of 5de9904 (run clean-03) reached the top's sign-off in 52 minutes and failed there:
the metal-only ECO no longer reads the new netlist, so nothing had synthesized it for ``equiv``, ``size`` and
``gatesim``. Commit 181e13b makes that synthesis a prerequisite of the top's sign-off. ``make own-checks`` on that
build then stopped at the integration figures, whose script took figures only from a run that says PASS; commit
b469a63 lets it take them from a run that is open on pending rows alone, if its power, clocks, slack and parasitics
checks pass. The rehearsal's layouts, at 6 threads, were byte-identical to the development build's at 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - rebuilt release 1.1 against the committed digests (DEF and every GDS layer of both levels)
     - equal, at 8 threads from a caller at 6
   * - ``signoff run signoff/gsac_anode.toml`` (anode-15)
     - SIGNOFF OPEN, 30 checks passed; ``frozen`` open (refused, see below); ``record`` N/A, written
   * - ``signoff run signoff/gadulka_sac.toml`` (top-13)
     - SIGNOFF OPEN, 31 checks passed, ``frozen`` 5 of 5 (0 cells added, removed, resized or moved, 437 nets rerouted), ``equiv`` and ``rtl`` against the new RTL; ``levels`` open; ``record`` N/A, written
   * - ``make drc-extra-top`` on the ECO GDS
     - pass, the kit's extra rules with no marker, 704 s
   * - own checks
     - every one passed: scan shift of the final netlists (2 and 12 chains), the patch against the new synthesis (1,109 register inputs) and its swapped-bit case, the ECO's DEF comparison and its two bad layouts, the masks (base layers unchanged, Metal1 to Metal5 and Via1 to Via4 changed), the partition's copy against release 1.1's digests, the digest checks' bad inputs, release 1.1's ECO report faults and tables, four-state reset at both levels, flat timing in both modes (setup +0.277 ns, hold +0.053 ns), level figures, TopMetal2 spacing, no withdrawn macro in 33 netlists, the model comparison, the hand-off SDCs (66 figures within 10 ps) and their bad inputs, the integration figures' bad inputs and the abstract comparison's; the hand-off itself stopped on the partition copies' dates (below)
   * - ``signoff run signoff/gsac_anode.toml --release``
     - SIGNOFF FAIL, 31 checks passed with ``record``; ``frozen`` failed, because the release bars leave nothing open; 10 min 34 s
   * - ``signoff run signoff/gadulka_sac.toml --release``
     - SIGNOFF FAIL, 32 checks passed with ``record``; ``levels`` failed, because the partition's run is open; 12 min 35 s

The hand-off, the last own check, stopped: the copy rule touched the partition's database after copying its GDS,
netlist and views, and the hand-off refuses views older than the database. Commit 0a64d58 copies the database first
and no longer touches it. On the same build, ``make gds-anode`` copied the partition again (the same bytes) and
``make handoff`` then passed, with the top's abstract equal to release 1.1's and 23 files in the hand-off. The
sign-off runs read only the copies' contents, so they stand.

The partition's ``frozen`` check stops with "frozen.start is the final layout itself": the partition of release
1.2 is release 1.1's, so its final DEF equals the start byte for byte. Three starts were tried, each with ``--only frozen``. A second, independent
rebuild of release 1.1 gave the same refusal, since it is identical as well. Release 1.0's partition, release 1.1's
own start, with the same keep list and layers, runs and fails on release 1.1's own ECO (1,568 cells added, 21,638
changes of fill and decap on the base layers, 26 to 656 changed nets on each metal and via layer), so it cannot show
that release 1.2 leaves the partition alone. The row
stood in ``signoff/pending`` with a 'tool:' reason, and ``make check-partition-copy`` compared the partition's DEF
and every layer of its GDS with release 1.1's committed digests instead. The top's ``levels`` check needs a partition
run that says PASS, so it was open with it. That reason was wrong; the next section gives the cause.

Cause, and the corrected run clean-05
-------------------------------------

The rows of clean-04 were not faults of the sign-off command. A ``[frozen]`` comparison of a layout with itself
shows nothing, and the command refuses one; release 1.2's partition configuration asked for exactly that, because the
plan's fix of its row M3 (*Design review*) named release 1.1's partition as the start. Commit ff8317f takes release
1.1's configuration back for the partition: ``[frozen]`` with release 1.0's routed partition from the nested rebuild
(``build/release-1.1/build/release-1.0/build/gsac_anode/final.def``) as the start, keeping ``pins``, ``pin_order``,
``outline`` and ``placement``, with release 1.1's reason, and ``signoff/pending`` empty. Release 1.0's partition had
been tried in clean-04 only with release 1.2's keep list, whose base layers, netlist and metal layers compare what
release 1.1's own ECO changed; release 1.1's keep list holds release 1.1's partition to release 1.0's pins, outline and
placement, and that passes. Commit 44dd32d makes that
DEF a prerequisite of the partition's sign-off. ``make check-partition-copy`` stays beside it as the own check that
the partition is release 1.1's. Commits 5d412c8 and ccbc807 add the 13-cycle reset to the bench's sweep of
``STATUS`` reads and the hand mutation campaigns (``make hand-mutants``, among the own checks).

``make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` then ran from a fresh clone of commit
44dd32d with ``build/`` an empty folder linked under /var/cache, start to end in 1 h 44 min 30 s (run clean-05),
and ``signoff run NAME.toml --release`` ran at both levels on the same build. A first start from ff8317f was stopped
after 12 minutes, within the nested rebuild, when the bench changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - rebuilt release 1.1 against the committed digests (DEF and every GDS layer of both levels)
     - equal, at 8 threads from a caller at 6
   * - ``signoff run signoff/gsac_anode.toml`` (anode-16)
     - SIGNOFF PASS, 31 checks passed, ``frozen`` 4 of 4 (0 changes of pins, pin order, outline and placement
       against release 1.0's partition); ``levels``, ``rebuilt`` and ``record`` N/A, 17 figures written
   * - ``signoff run signoff/gadulka_sac.toml`` (top-14)
     - SIGNOFF PASS, 32 checks passed, ``frozen`` 5 of 5, ``equiv`` and ``rtl`` against the new RTL, ``levels`` on
       anode-16; ``rebuilt`` and ``record`` N/A, 17 figures written
   * - ``make drc-extra-top`` on the ECO GDS
     - pass, the kit's extra rules with no marker, 743 s
   * - own checks
     - every one passed, the hand-off among them (23 files); ``make hand-mutants`` caught 53 of 53 and 31 of 31
       mutants in 414 s, and ``make test-hand-mutants`` saw the campaign fail on ``revision_core_side`` with its
       catching run left out
   * - ``signoff run signoff/gsac_anode.toml --release``
     - SIGNOFF PASS, 32 checks passed with ``record`` (the figures equal the recorded ones), 13 min 48 s
   * - ``signoff run signoff/gadulka_sac.toml --release``
     - SIGNOFF PASS, 33 checks passed with ``record`` (the figures equal the recorded ones) and ``levels``, 16 min 54 s
   * - both levels against ``runs/release-1.2.digests.tsv`` (``scripts/layout_digest.py check``, run by hand on
       the build, since ``make check-release-digests`` came after 44dd32d)
     - equal, 36 items of the partition and 41 of the top (the DEF, the top cell and every GDS layer); the routed
       DEFs' SHA-256 are clean-04's (7c94054d... and 78d0168b...)

Excerpt of the two ``--release`` runs of clean-05, every verdict line as the sign-off printed it:

.. code-block:: text

    signoff 1.6d: gsac_anode (block, ihp-sg13g2); logs in /var/cache/gadulka-clean05/signoff/gsac_anode.release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  frozen       4 of 4 items passed, 68 s
    PASS  crossings    4 of 4 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  corners      12 of 12 items passed, 186 s
    PASS  electrical   19 of 19 items passed, 186 s
    PASS  slack        39 of 39 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  macros       7 of 7 items passed, 340 s
    PASS  routing      6 of 6 items passed, 391 s
    PASS  bench        15 of 15 items passed, 392 s
    PASS  power        3 of 3 items passed, 411 s
    PASS  exceptions   3 of 3 items passed, 452 s
    PASS  clocks       10 of 10 items passed, 452 s
    PASS  constrained  19 of 19 items passed, 452 s
    PASS  sdc          20 of 20 items passed, 453 s
    PASS  drc          3 of 3 items passed, 462 s
    PASS  coverage     3 of 3 items passed, 502 s
    PASS  lvs          10 of 10 items passed, 530 s
    PASS  rtl          7 of 7 items passed, 533 s
    PASS  ir           2 of 2 items passed, 540 s
    PASS  gatesim      24 of 24 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 804 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 20 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gsac_anode: 32 passed; not applicable: rebuilt, levels
    signoff 1.6d: gadulka_sac (block, ihp-sg13g2); logs in /var/cache/gadulka-clean05/signoff/gadulka_sac.release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 77 s
    PASS  frozen       5 of 5 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 171 s
    PASS  corners      12 of 12 items passed, 171 s
    PASS  slack        45 of 45 items passed, 172 s
    PASS  crossings    6 of 6 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  bench        17 of 17 items passed, 269 s
    PASS  clocks       22 of 22 items passed, 271 s
    PASS  constrained  19 of 19 items passed, 276 s
    PASS  exceptions   3 of 3 items passed, 324 s
    PASS  sdc          22 of 22 items passed, 331 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  macros       11 of 11 items passed, 416 s
    PASS  rtl          6 of 6 items passed, 492 s
    PASS  power        5 of 5 items passed, 500 s
    PASS  drc          3 of 3 items passed, 542 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  lvs          11 of 11 items passed, 629 s
    PASS  gatesim      24 of 24 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 975 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 35 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gadulka_sac: 33 passed; not applicable: rebuilt

The figures written to ``runs/signoff.csv`` equal clean-04's, so the committed file did not change. Setup slack is
+0.760 ns (partition) and +0.167 ns (top), hold +0.119 and +0.053 ns, power 16.65 and 74.78 mW, static drop 0.081%
and 0.064%, coverage 99.3/98.8% and 99.4/98.9%, mutants 27 of 30 and 20 of 20, and 27 of 30 and 19 of 20. Flat
timing gives setup +0.277 ns and hold +0.053 ns in the functional mode.

Patch and spares
----------------

The patch (``flow/gadulka_sac/eco_metal_patch.tcl``) names nets of release 1.1's final netlist, found by simulating
that netlist under random patterns with the AXI address held to the register map. ``make check-eco-patch`` adds the
patch to that netlist and compares every register of the AXI slave with the new synthesis: 1,109 data inputs, none
differing. With two mask bits swapped the check names read data bit 13 (``make test-check-eco-patch``).

Each gate goes onto the nearest free spare of its type at the mean of the pins it connects, leaving out a pin that lies
far from the others (the mask flip-flops, 1.1 to 1.5 mm away). Without repeaters the mask flip-flops drove 0.32 to
0.45 pF against Liberty's 0.3 pF limit, with up to 2.82 ns of slew against 2.51 ns, in the placement estimate. One
spare buffer beside each mask flip-flop and one half way took the eight wires inside the limits.

.. list-table::
   :header-rows: 1

   * - Spare type
     - Used
     - Free before
     - Of its type within 200 um of each gate, before routing
   * - ``sg13g2_mux2_1``
     - 8
     - 128
     - 14 to 21
   * - ``sg13g2_and2_1``
     - 3
     - 128
     - 19 to 20
   * - ``sg13g2_or2_1``
     - 2
     - 128
     - 18 to 21
   * - ``sg13g2_nor2_1``, ``sg13g2_nand2_1``, ``sg13g2_inv_1``
     - 1 each
     - 128 each
     - 21, 23, 19
   * - ``sg13g2_buf_1`` (repeaters)
     - 16
     - 128
     - nearest to evenly spaced points on each mask wire
   * - ``sg13g2_xor2_1``, ``sg13g2_sdfrbp_1``, ``sg13g2_slgcp_1``
     - 0
     - 128 each
     -

After the ECO every placed function cell still has at least 27 free spares within 100 um (30 at release 1.1).

The cells whose connections changed are the 32 spares (each input off its tie net, its output on a new net) and the
data inputs of 10 registers of the AXI slave: ``s_axil_rdata[13]`` to ``[20]``, ``s_axil_rdata[1]`` and
``response_error``. The ECO's patch report (``build/gadulka_sac/eco_metal.patch.rpt``) lists each with its spare and
the net it left.

Routing
-------

The ECO routes the 86 nets whose pins changed in release 1.1's database, where the router also moves neighbouring
wires. A splice then writes the patched DEF with the router's wires for those nets alone, and the routing check of the
whole layout finds the other nets whose old wires now conflict. Those take the router's wires too, round by round:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations in the routing check
     - Nets that join
   * - 1
     - 436
     - 193
   * - 2
     - 237
     - 107
   * - 3
     - 66
     - 42
   * - 4
     - 14
     - 7
   * - 5
     - 2
     - 2
   * - 6
     - 0
     -

437 nets took new wires (405 changed and 32 new, ``build/gadulka_sac/eco_metal.nets_changed.txt``), seven of them
clock nets. The comparison of the final DEF with release 1.1's finds every cell, pin and special net unchanged and no
other net changed. The router found no antenna violation, so no layer jump was needed. Holding every other net as fixed
special wiring in a scratch database was tried first. The router then routed 91 nets, but the held copies, made by
walking each net's wire paths, lost some shapes (a clock net's among them), and the check of the spliced layout found
20 markers between new wires and held nets, one of them a short, so that method was dropped.

Timing of the new paths
-----------------------

Worst slack through each new net, from the ECO's extraction (``build/gadulka_sac/eco_metal.report.rpt``), in ns. A
name with ``_A1_`` is a stage of a repeated mask wire. The worst, +1.318 ns of setup into read data bit 1, is release
1.1's path through two hold delay cells with the new OR2 on its end.

.. list-table::
   :header-rows: 1

   * - New net
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - ``eco12_read_data_1``
     - +1.318
     - +5.624
     - +1.431
     - +0.519
   * - ``eco12_read_data_16``
     - +1.909
     - +5.817
     - +1.764
     - +0.658
   * - ``eco12_response_error``
     - +3.135
     - +6.309
     - +1.566
     - +0.602
   * - ``eco12_revision_high``
     - +13.358
     - +15.610
     - +1.566
     - +0.602
   * - ``eco12_revision_low``
     - +14.199
     - +15.948
     - +1.567
     - +0.602
   * - ``eco12_revision_miss``
     - +13.358
     - +15.610
     - +1.566
     - +0.602
   * - ``eco12_revision_read``
     - +13.358
     - +15.610
     - +1.754
     - +0.680
   * - ``eco12_status_13``
     - +2.411
     - +6.016
     - +1.508
     - +0.551
   * - ``eco12_status_13_A1_1``
     - +4.680
     - +6.985
     - +1.890
     - +0.654
   * - ``eco12_status_13_A1_2``
     - +4.680
     - +6.985
     - +1.890
     - +0.654
   * - ``eco12_status_14``
     - +2.383
     - +6.008
     - +1.652
     - +0.610
   * - ``eco12_status_14_A1_1``
     - +4.853
     - +7.051
     - +1.775
     - +0.610
   * - ``eco12_status_14_A1_2``
     - +4.853
     - +7.051
     - +1.775
     - +0.610
   * - ``eco12_status_15``
     - +2.064
     - +5.923
     - +1.693
     - +0.619
   * - ``eco12_status_15_A1_1``
     - +4.603
     - +6.944
     - +1.977
     - +0.691
   * - ``eco12_status_15_A1_2``
     - +4.603
     - +6.944
     - +1.977
     - +0.691
   * - ``eco12_status_16``
     - +1.909
     - +5.817
     - +1.866
     - +0.658
   * - ``eco12_status_16_A1_1``
     - +4.778
     - +7.021
     - +1.897
     - +0.658
   * - ``eco12_status_16_A1_2``
     - +4.778
     - +7.021
     - +1.897
     - +0.658
   * - ``eco12_status_17``
     - +2.354
     - +5.993
     - +1.526
     - +0.556
   * - ``eco12_status_17_A1_1``
     - +4.155
     - +6.741
     - +2.386
     - +0.878
   * - ``eco12_status_17_A1_2``
     - +4.155
     - +6.741
     - +2.386
     - +0.878
   * - ``eco12_status_18``
     - +2.229
     - +5.950
     - +1.665
     - +0.604
   * - ``eco12_status_18_A1_1``
     - +4.042
     - +6.705
     - +2.482
     - +0.908
   * - ``eco12_status_18_A1_2``
     - +4.042
     - +6.705
     - +2.482
     - +0.908
   * - ``eco12_status_19``
     - +2.166
     - +5.911
     - +1.612
     - +0.597
   * - ``eco12_status_19_A1_1``
     - +4.305
     - +6.789
     - +2.280
     - +0.841
   * - ``eco12_status_19_A1_2``
     - +4.305
     - +6.789
     - +2.280
     - +0.841
   * - ``eco12_status_20``
     - +2.238
     - +5.941
     - +1.672
     - +0.614
   * - ``eco12_status_20_A1_1``
     - +4.295
     - +6.782
     - +2.309
     - +0.852
   * - ``eco12_status_20_A1_2``
     - +4.295
     - +6.782
     - +2.309
     - +0.852
   * - ``eco12_status_read``
     - +2.080
     - +5.887
     - +3.241
     - +1.262

Masks
-----

``make check-masks-top`` compares the top's GDS layer by layer with release 1.1's committed digests (91 million shapes
after flattening, 94 s): every base layer is unchanged, and the layers that change are Metal1, Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. ``make
test-layout-digest`` shows the check refusing a copy with one Activ shape moved by 0.48 um, and the start check
refusing a DEF with one byte changed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gadulka_sac`` 1.1 (top-12)
     - ``gadulka_sac`` 1.2 (top-13)
   * - setup slack at slow (ns)
     - +0.172
     - +0.167
   * - hold slack at fast (ns)
     - +0.043
     - +0.053
   * - placed cells, spares among them (tie cells included), spares in use
     - 21,578, 1,792, 0
     - 21,578, 1,792, 32
   * - power (mW, workload)
     - 74.77
     - 74.78
   * - static drop (%)
     - 0.064
     - 0.064

The partition is unchanged and its figures repeat release 1.1's (anode-15 against anode-14).

Pictures
--------

.. image:: ../doc/gadulka_sac_routed.png
   :width: 600

.. image:: ../doc/gadulka_sac_patch.png
   :width: 800

The second picture shows the AXI slave's corner of the top (x 1,780 to 2,157 um, y 1,180 to 1,420 um) with the spares
that the patch uses boxed and its new nets drawn (``make picture-patch-top``). The repeaters near the mask flip-flops
lie to the west, outside it.

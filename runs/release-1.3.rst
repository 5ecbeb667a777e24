Release 1.3 run
===============

Release 1.3 is a new base layout of the top with a designed ``clk_core`` trunk and balanced local trees, on release
1.1's partition. It is signed off at both levels by run clean-06 (partition run anode-17, top run top-15).

``make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` ran from a fresh clone of commit 944061a,
with ``build/`` an empty folder linked under /var/cache, from 20:39:49 to 22:23:05 (1 h 43 min 16 s). It rebuilt release 1.1
from its commit 8dcf508 at 8 threads (which rebuilt release 1.0 from 5574fc6) and found it equal to its committed
digests, copied release 1.1's partition, synthesized the frozen RTL and laid out the top at the pinned 8 threads,
signed off each level, ran the top's extra DRC rules and every own check. Then ``signoff run --release`` ran at both
levels on the same build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - rebuilt release 1.1 against its committed digests (DEF and every GDS layer of both levels)
     - equal, at 8 threads from a caller at 6
   * - the top from synthesis to GDS, 8 threads pinned, caller at 6
     - route stage 165 s; DEF and every GDS layer equal
       ``runs/release-1.3.digests.tsv``, written from run dev7 with a caller at 8 (``make check-release-digests``)
   * - ``signoff run signoff/gsac_anode.toml`` (anode-17)
     - SIGNOFF PASS, 30 checks passed; ``frozen`` 4 of 4 against release 1.0's partition
   * - ``signoff run signoff/gadulka_sac.toml`` (top-15)
     - SIGNOFF PASS, 31 checks passed; ``frozen`` 3 of 3 (pins, pin order, outline against release 1.1's top),
       ``equiv`` and ``rtl`` against the frozen RTL, ``levels`` on anode-17
   * - ``make drc-extra-top``
     - pass, the kit's extra rules with no marker (795 s)
   * - own checks
     - every one passed (make own-checks): scan shift of the final netlists (2 and 12 chains), the partition's copy against release 1.1's digests, the digest checks' bad inputs, release 1.1's ECO report faults, the spare and decap tables, four-state reset at both levels, flat timing in both modes (setup +0.644 ns, hold +0.054 ns), level figures, TopMetal2 spacing, no withdrawn macro in any netlist, the model comparison, the hand mutation campaigns (53 of 53 and 31 of 31 caught, 396 s) and their failing case, both levels against ``runs/release-1.3.digests.tsv``, the hand-off SDCs and their bad inputs, the integration figures' bad inputs, the abstract comparison's bad input and the hand-off; ``make check-clock-slew-top`` and its failing case, added to the own checks after commit 944061a, ran on the same build afterwards and passed (36,006 clock pins over six sessions)
   * - ``signoff run signoff/gsac_anode.toml --release``
     - SIGNOFF PASS, 31 checks passed with ``record`` (19 of 19, the figures equal the recorded ones), 7 min 24 s
   * - ``signoff run signoff/gadulka_sac.toml --release``
     - SIGNOFF PASS, 32 checks passed with ``record`` (19 of 19) and ``levels``, 9 min 37 s

The sign-off's verdict lines in the run:

.. code-block:: text

   SIGNOFF PASS gsac_anode: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS gadulka_sac: 31 passed; not applicable: lock, rebuilt, record
   SIGNOFF PASS gsac_anode: 31 passed; not applicable: lock, rebuilt, levels            (--release)
   SIGNOFF PASS gadulka_sac: 32 passed; not applicable: lock, rebuilt                   (--release)

``lock`` is not applicable in a clone without the locked folder beside it and passes in the working repository.

Targets
-------

Each figure is measured on the sign-off's extraction by the same script for both releases: ``make
integration-figures`` for the insertion delays, ``make clock-figures-top`` for the ``clk_axi`` alignment and the
hold delay cells, and the sign-off's power check for power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (top-14)
     - Release 1.3 (top-15)
   * - ``clk_core`` port to each partition clock pin, slow
     - at most 1.2 ns, the four within 0.05 ns
     - 2.869 to 2.927 ns
     - 1.151 to 1.166 ns
   * - port to the partition registers, mean, slow
     - at most 3.7 ns
     - 5.382 ns
     - 3.642 ns
   * - the top's own ``clk_core`` registers, spread, slow
     - at most 0.4 ns
     - 0.811 ns (4.820 to 5.631)
     - 0.203 ns (3.525 to 3.728)
   * - the top's own registers' mean against the partition registers', slow and fast
     - within 0.1 ns
     - 5.405 / 5.382, 2.191 / 2.178
     - 3.615 / 3.642, 1.493 / 1.539
   * - ``clk_axi`` registers against the ``clk_core`` registers they exchange data with, slow and fast
     - within 0.10 ns
     - +0.149, +0.132 ns
     - -0.015, -0.030 ns
   * - the top's clock group power, typical
     - below 3.10 mW
     - 3.78 mW
     - **3.21 mW, missed** (below)
   * - the top's total power
     - not above 74.78 mW
     - 74.78 mW
     - 74.15 mW
   * - hold delay cells from each time stamp and push port to its landing register, slow
     - at most half of release 1.2's, port by port
     - 0.90 to 1.33 ns, two cells on each of 93 ports
     - 0 to 0.444 ns, at most one cell; every port within half (the largest share 0.48)
   * - hold delay cells on partition ports
     - not above release 1.2's
     - 0 into inputs, 147 from outputs
     - 0 and 0
   * - setup slack at the top, slow
     - not below +0.167 ns
     - +0.167 ns
     - +0.645 ns
   * - hold slack at the top, fast
     - met
     - +0.053 ns
     - +0.054 ns

The worst setup path at slow runs from ``u_axil_regs.g_anode[3].u_event_count.count[0]`` to its counter's clock gate
(+0.645 ns, group ``clk_core``), and the worst hold path at fast from ``u_lock_update.lock_m1[8]`` to
``u_lock_update.work_b[0]`` (+0.054 ns). The clock slew at every pin of every tree, at each corner and mode, is within
its limit (``make clock-figures-top``, 4,310 ``clk_core``, 1,206 ``clk_axi`` and 485 ``clk_host`` pins a mode and
corner; worst 0.174 ns at slow and 0.107 ns at typical, both at the input of the east local tree's first buffer).

The clock power target is missed by 0.11 mW. The split of top-15's clock group by the same script as top-14's
(``make clock-power-split CLOCK_SPLIT_ARGS=--no-trunk-estimate``) shows the trunk at 0.299 mW against the 0.28 mW
estimate and the root chains at 0.03 mW as planned, but 164 buffers between the taps and the gates and leaves at
0.878 mW, 108 of them in single-drive chains (0.458 mW). The target assumed that the new structure removes every such
chain; the tree builder still builds them inside the local trees, to balance the free registers against the gated
branches, which take 0.7 to 0.9 ns behind their gates. Three attempts (runs dev1, dev2 and dev7, and two clock stages
judged at placement) gave 4.58, 3.109 and 3.212 mW, and the two trials 4.04 and 4.09 mW estimated against 3.57 mW.

.. include:: ../doc/generated/clock_power_split_1.3.rst

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (top-14)
     - Release 1.3 (top-15)
   * - function cells
     - 15,969
     - 16,419
   * - clock tree buffers, clock gates
     - 1,130, 110
     - 1,313, 110
   * - hold delay cells
     - 811
     - 461
   * - port buffers
     - 277
     - 276
   * - spare cells (tie cells included)
     - 1,876
     - 1,736
   * - decap, fill
     - 4,666, 11,158
     - 7,168, 9,711
   * - antenna diodes
     - 1,405
     - 1,302
   * - all placed instances
     - 37,408
     - 38,502

Every function cell has at least 30 spares within 100 um (final stage report). The tables are
``doc/generated/cell_classes_1.2.rst`` and ``doc/generated/cell_classes.rst`` (``make cell-classes-top``).

Clock trees
-----------

.. image:: ../doc/gadulka_sac_clock.png

The picture (``make picture-clock-top``) shows the spine of top-15 between the partitions' pin edges, the clock nets
drawn and the trunk's nets and buffers marked. The trunk runs along the strip below the stream macros from the west
port to the branch point at x = 1,400 um, and its legs rise to the junctions at x = 858 and 1,942 um, between the north
and south partition pins.

Digests and thread count
------------------------

The top's layout stages and its synthesis run at 8 threads whatever ``THREADS`` the caller gives
(``flow/gadulka_sac.mk``). ``runs/release-1.3.digests.tsv`` holds the digests of both levels' DEF and every GDS
layer, written by ``make release-digests`` from run dev7 (caller at 8 threads); run clean-06, a caller at 6, built the
same layouts (DEF SHA-256 ab072325... for the top, 7c94054d... for the partition, which is release 1.1's). A later
metal-only ECO must start from a rebuild at 8 threads.

Development runs
----------------

Each development run built the top from synthesis to GDS in the development build (``build/`` under /var/cache) with
the committed flow of its time, at the pinned 8 threads, and was judged by ``signoff run --only`` with its own
``--out`` and by ``make clock-figures-top``. The first layout ran only after the power target was committed
(fb6b15b).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - dev1
     - first trunk and two local trees; the builder free to use every buffer
     - the builder sized 680 tree cells to ``sg13g2_buf_16``: clock group 4.58 mW, total 75.56 mW, detailed route
       37 minutes; setup +0.512 ns, hold +0.047 ns; four repair buffers 310 to 313 fF against 300 fF
   * - dev2
     - ``sg13g2_buf_8`` and ``sg13g2_buf_16`` barred while the trees are built; capacitance margin in the routed
       repair
     - clock group 3.109 mW, total 74.02 mW, detailed route 6 minutes; setup +0.825 ns, hold +0.051 ns; every
       time stamp port took a 0.7 ns delay cell for hold; the route stage first stopped on one antenna into a
       partition, cleared by a last repair round at the 15% margin
   * - dev3
     - ``sg13g2_dlygate4sd3_1`` kept out of repairs
     - clock group 3.113 mW, total 74.04 mW; port delay median 0.39 ns but 10 of 93 ports over half of release
       1.2's; ``frozen`` failed, 117 pins moved by the pin placer
   * - dev4
     - every signal pin copied from release 1.1's top
     - the route stage stopped: a stream macro's tie net of eight BIST pins at antenna ratio 217 against 200
       inside the macro's halo
   * - dev5
     - tie nets released during antenna repair, four pins to a tie
     - all ports within half of release 1.2's hold delay; ``clk_axi`` 0.148 ns early at slow against its
       partners; the sign-off's antenna check failed on one partition input (ratio 279)
   * - dev6
     - ``clk_axi``'s target offset by the estimate's error measured in dev1 to dev5
     - ``antenna`` and ``frozen`` pass, ``clk_axi`` +0.020/-0.015 ns; one scan net detoured 4 mm round a
       partition along the die's bottom margin and read 2.81 ns of slew against 2.51 ns
   * - dev7
     - die margins and the north channel kept clear while routing
     - every check run passes: setup +0.645 ns, hold +0.054 ns, 74.15 mW, clock group 3.212 mW; its digests are
       ``runs/release-1.3.digests.tsv``

Two further clock stages were judged at placement by the router's own power estimate and dropped: a third local
tree for the west end of the spine (clock power estimate 4.04 mW against 3.57 mW, because its west neighbour grew to
18 levels to match the gated branches), and ``sg13g2_buf_8`` allowed in the gated branches alone (4.09 mW, the builder
kept them).

Repeated on another machine (run clean-07)
------------------------------------------

The same ``make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` ran on another machine from a
fresh clone of commit 9204a91, with ``build/`` an empty folder linked under /var/cache, from 22:49:27 to 00:41:41
(1 h 52 min 14 s). The commits after 944061a change documents, the tools' notes, ``make help`` and the list of own
checks (the clock slew check and its failing case now run in it).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - rebuilt release 1.1 against its committed digests
     - equal, at 8 threads from a caller at 6
   * - the top from synthesis to GDS, 8 threads pinned
     - both levels' DEF and every GDS layer equal ``runs/release-1.3.digests.tsv`` (36 and 41 items)
   * - ``signoff run signoff/gsac_anode.toml``, ``signoff run signoff/gadulka_sac.toml``
     - SIGNOFF PASS, 30 and 31 checks passed; ``frozen`` 4 of 4 and 3 of 3
   * - ``make drc-extra-top``
     - pass, no marker (847 s)
   * - own checks
     - every one passed: flat timing setup +0.644 ns and hold +0.054 ns (functional mode), the clock slew check
       (36,006 clock pins over six sessions, worst 0.174 ns at slow) and its failing case, the hand mutation
       campaigns (53 of 53 and 31 of 31 caught, 425 s) and their failing case, and the hand-off (23 files)
   * - ``signoff run ... --release`` at 8 threads, partition then top
     - SIGNOFF PASS at both: 31 checks with ``record`` 19 of 19 (12 min 21 s), 32 checks with ``record`` 19 of 19 and
       ``levels`` (15 min 52 s)

.. code-block:: text

   SIGNOFF PASS gsac_anode: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS gadulka_sac: 31 passed; not applicable: lock, rebuilt, record
   SIGNOFF PASS gsac_anode: 31 passed; not applicable: lock, rebuilt, levels            (--release)
   SIGNOFF PASS gadulka_sac: 32 passed; not applicable: lock, rebuilt                   (--release)

``.ci/run`` in a fresh clone of the same commit passed beside it in 23 min 20 s.

Release 1.2 rebuilt
-------------------

``make release-1.2`` extracts commit 44dd32d and runs its make (``kit release-1.1 gds-anode views-anode gds-top``) at
6 threads, which rebuilds releases 1.0 and 1.1 at 8. Run once in the development build, from 17:47:34 to 18:11:44
(24 min 10 s): both levels equal ``runs/release-1.2.digests.tsv`` (36 and 41 items). ``make test-release-1.2-digests``
shows the check refusing a rebuilt DEF with one byte changed.

Noticed
-------

- The tables of ``doc/generated`` for release 1.3 (insertion delays, clock phase, pins, power, scan chains, clock and
  hold figures, cells by class, the clock power split) were made on clean-06's build after the run, in its clone with
  the rows of anode-17 and top-15 added to ``runs/runs.csv``, hence "with local changes" in their headers.
- ``make integration-figures`` replaced the whole ``doc/generated`` folder and so deleted the tables that other
  scripts write there; the clone's files were restored from git, and commit c60af72 has the script replace only its
  own files.
- The router's abstract writer gives 290 of the top's 300 pins other antenna figures, since every port is wired
  anew. ``make check-lef-top`` counts them and still compares every pin shape and obstruction.
- The router's own antenna check and the sign-off's differ at partition inputs: one net that the router passed read
  a ratio of 279 at the sign-off in run dev5. Run clean-06 passes both; a later layout can meet the difference again.

Release 1.4 run
===============

Release 1.4 is a new base layout of the partition, with a clock tree built by the tapping rule, and of the top on
it, both from the frozen RTL of commit 2e08931. It is signed off at both levels by run clean-08 (partition run
anode-18, top run top-16).

``make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` ran from a fresh clone of commit f0a533d,
with ``build/`` an empty folder linked under /var/cache, from 06:00:34 to 08:01:02 (2 h 0 min 28 s), beside a ``.ci/run`` of the
same commit for its first 28 minutes. It rebuilt release 1.1 from its commit 8dcf508 at 8 threads (which rebuilt
release 1.0 from 5574fc6) and found it equal to its committed digests, synthesized the frozen RTL and laid out the
partition and the top at their pinned 8 threads, signed off each level, ran the top's extra DRC rules and every own
check. ``signoff run --release`` then ran at both levels on the same build, beside the extra DRC rules and the own
checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - rebuilt release 1.1 against its committed digests (DEF and every GDS layer of both levels)
     - equal, at 8 threads from a caller at 6
   * - both levels from synthesis to GDS, 8 threads pinned, caller at 6
     - DEF and every GDS layer equal ``runs/release-1.4.digests.tsv``, written from runs dev6 of both levels with a
       caller at 8 (``make check-release-digests``)
   * - ``signoff run signoff/gsac_anode.toml`` (anode-18)
     - SIGNOFF PASS, 30 checks passed; ``frozen`` 3 of 3 (pins, pin order, outline against release 1.0's partition),
       ``equiv`` and ``rtl`` against the frozen RTL
   * - ``signoff run signoff/gadulka_sac.toml`` (top-16)
     - SIGNOFF PASS, 31 checks passed; ``frozen`` 3 of 3 (pins, pin order, outline against release 1.1's top),
       ``equiv`` and ``rtl`` against the frozen RTL, ``levels`` on anode-18
   * - ``make drc-extra-top``
     - pass, the kit's extra rules with no marker (917 s)
   * - own checks
     - every one passed (make own-checks): scan shift of the final netlists (2 and 12 chains), the partition's
       abstract against release 1.3's, the digest checks' bad inputs, release 1.1's ECO report faults, the spare and
       decap tables, four-state reset at both levels, flat timing in both modes (setup +0.809 ns, hold +0.003 ns),
       level figures, the clock slew of both levels (34,038 and 27,378 clock pins over six sessions each) and their
       failing cases, the failing cases of the partition's power split and cell classes, TopMetal2 spacing, no
       withdrawn macro in 33 netlists, the model comparison, the hand mutation campaigns (53 of 53 and 31 of 31
       caught) and their failing case, both levels against ``runs/release-1.4.digests.tsv``, the hand-off SDCs and
       their bad inputs, the integration figures' bad inputs, the abstract comparison's bad input and the hand-off
   * - ``signoff run signoff/gsac_anode.toml --release``
     - SIGNOFF PASS, 31 checks passed with ``record`` (19 of 19, the figures equal the recorded ones), 12 min 05 s
   * - ``signoff run signoff/gadulka_sac.toml --release``
     - SIGNOFF PASS, 32 checks passed with ``record`` (19 of 19) and ``levels``, 16 min 13 s

The sign-off's verdict lines in the run:

.. code-block:: text

   SIGNOFF PASS gsac_anode: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS gadulka_sac: 31 passed; not applicable: lock, rebuilt, record
   SIGNOFF PASS gsac_anode: 31 passed; not applicable: lock, rebuilt, levels            (--release)
   SIGNOFF PASS gadulka_sac: 32 passed; not applicable: lock, rebuilt                   (--release)

``lock`` is not applicable in a clone without the locked folder beside it and passes in the working repository.
``signoff/pending`` is empty. ``.ci/run`` in a fresh clone of commit f0a533d passed in 25 min 05 s.

Targets
-------

The clock power targets were stated in the specification (section *Release 1.4*) in commit 41a7b51, after the first
trials of the partition's clock stage and two development layouts of the partition (dev1, dev2) that were not
judged for power, and before every layout of the top. Release 1.4's development runs are numbered per level, the
partition's dev1 to dev6 and the top's dev1 to dev6 (``anode-dev`` and ``top-dev`` in the run table). Each figure below is measured on the sign-off's extraction by
the same script for both releases: ``make clock-figures-anode`` for the partition's insertion delays, port registers,
SRAM clock pins, tree buffers and hold delay cells, ``make integration-figures`` for the top's insertion delays,
``make clock-figures-top`` for the ``clk_axi`` alignment and the hold delay cells at the top, and the sign-off's power
check for power. Release 1.3's figures come from runs anode-17 and top-15 (layouts of run clean-07).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 target
     - Release 1.3 (anode-17, top-15)
     - Release 1.4 (anode-18, top-16)
   * - partition: ``clk_core`` pin to registers, mean
     - at most 1.6 ns
     - 2.484 ns
     - 1.520 ns
   * - partition: registers' spread
     - at most 0.15 ns
     - 0.105 ns
     - **0.273 ns, missed** (1.399 to 1.671 ns); 0.103 ns at fast
   * - partition: port registers against the register mean, fast
     - within 0.03 ns
     - -0.015 ns in, -0.021 ns out
     - -0.004 ns in (172), +0.001 ns out (90)
   * - partition: SRAM clock pins ahead of their feeding and capturing registers
     - 0 to 0.15 ns at slow and fast
     - +0.066 to +0.102 ns slow, +0.028 to +0.051 ns fast
     - feeding **+0.006 to +0.174 ns slow, missed** at ``u_bank_even.g_macro[0]``'s ``A_CLK``, +0.011 to +0.076 ns
       fast; capturing +0.044 to +0.091 ns slow, +0.029 to +0.051 ns fast
   * - partition: clock tree buffers, delay-only
     - counted, with reasons
     - 753, 67 delay-only
     - 756, 29 delay-only (0.151 mW), their reasons below
   * - partition: clock group power
     - below 3.21 mW
     - 3.628 mW
     - 3.095 mW
   * - partition: total power
     - below 16.65 mW by at least the clock group's saving (0.533 mW)
     - 16.651 mW
     - 16.148 mW, **0.503 mW less, missed by 0.030 mW**
   * - top: port to each partition clock pin
     - at most 1.2 ns, within 0.05 ns
     - 1.151 to 1.166 ns
     - **1.201 to 1.217 ns, missed** (within 0.016 ns of each other)
   * - top: port to the partition registers, mean
     - at most 2.9 ns
     - 3.642 ns
     - 2.729 ns
   * - top: own ``clk_core`` registers' mean against the partition registers'
     - within 0.1 ns at slow, 0.05 ns early to 0 ns late at fast
     - -0.027, -0.046 ns
     - **+0.132 ns at slow, missed**; -0.017 ns at fast (2.861 against 2.729, 1.153 against 1.170 ns)
   * - top: ``clk_axi`` registers against their ``clk_core`` partners
     - within 0.10 ns at slow and fast
     - -0.015, -0.030 ns
     - -0.091, -0.081 ns
   * - top: clock group power
     - below 2.78 mW, and below 3.10 mW
     - 3.212 mW
     - **3.117 mW, missed**
   * - top: total power, the four partitions included
     - below 74.15 mW by at least four partitions' saving (2.01 mW)
     - 74.153 mW
     - 72.039 mW, 2.114 mW less
   * - setup slack at slow
     - partition not below +0.70 ns, top not below +0.60 ns
     - +0.760, +0.645 ns
     - +0.809, +0.837 ns
   * - hold at fast
     - met at both levels, no hold delay cells on partition ports
     - +0.119, +0.054 ns, 0
     - +0.131, +0.002 ns, 0 on all 1,076 partition ports
   * - hold delay on each time stamp and push port's path, delay cells at slow
     - not above release 1.3's, port by port
     - 0 to 0.444 ns
     - 0 to 0.426 ns; **6 of 93 ports above release 1.3's, missed** (``ts2_time[0]``, ``[1]``, ``[3]``, ``[9]``,
       ``[15]`` and ``ts3_time[19]``, one delay cell of 0.40 to 0.43 ns each where release 1.3 had none)
   * - partition: hold delay cells
     - counted against release 1.3's
     - 848 (151 on input port paths, 28 on output port paths)
     - 1,174 (111 on input port paths, 26 on output port paths)


What was missed, and why
------------------------

The per-port hold comparison reads the two tables ``port_delay_cells.tsv`` that ``make clock-figures-top`` wrote for
top-15 (on run clean-07's build) and for release 1.4, port by port, by the delay cells on each port's path.

- **Partition register spread, 0.273 ns against at most 0.15 ns.** Three structures were tried (the table under
  *Partition clock tree*). The spread comes from branches that no net of the tree reaches at the needed arrival: the
  free groups and the cloned entry gates in the two bands west of the macro column need their clock 0.1 to 0.2 ns
  earlier than any net near them carries it, because the tree from the port reaches the bands last. Smaller groups
  (partition dev4) brought the spread to 0.279 ns for 0.43 mW more. The tapping rule adds no buffer for balance, so the rest
  would need a tree that reaches the bands earlier, which this release did not build.
- **An SRAM clock pin 0.174 ns ahead of its feeding registers at slow, against at most 0.15 ns.** The ``A_CLK`` pin
  of ``u_bank_even.g_macro[0]`` is clocked 0.174 ns ahead of the registers that feed it, because the nearest net with
  room carries the clock that early and the pin has no driver of its own to size. The
  fast corner and the capturing registers are within the target everywhere. Setup and hold at the SRAM pins are met
  at every corner.
- **Partition total power, 0.503 mW less against at least the clock group's 0.533 mW.** The partition's hold delay
  cells rose from 848 to 1,174, as the wider spread leaves more short paths to repair, and their power takes up the
  difference.
- **Top clock group power, 3.117 mW against below 2.78 mW and below 3.10 mW.** The tapping rule removed most of the
  local trees' delay-only buffers (``clk_core``: 88 of them, 0.294 mW, against 154, 0.477 mW at top-15), but the
  trees to the branches and the groups' roots drive longer wires than the builder's trees did, and ``clk_core``'s
  distributing buffers rose from 1.573 to 1.690 mW. Three top layouts were judged for power: dev1 (the trees to the
  branches sized to ``sg13g2_buf_8``, 3.455 mW), dev2 (the builder's sizes, every gate losing its root buffer,
  3.260 mW) and dev3 (the gates of ``clk_axi`` and ``clk_host`` keeping theirs, 3.112 mW). Runs dev4 to dev6 differ
  from dev3 in their repair margins alone (3.116 to 3.117 mW).
- **Top: partition clock pins at 1.201 to 1.217 ns against at most 1.2 ns, and the top's own registers 0.132 ns
  late at slow against within 0.1 ns.** The west local tree is tapped from the trunk's second main repeater, so its
  load sits on the trunk's main path, and the four partition pins come about 0.05 ns later than at release 1.3
  (1.209 ns mean against 1.158 ns). The clock stage aligned the west tree 0.037 ns late at slow on its estimate, and
  the extraction puts the top's registers 0.132 ns late at slow and 0.017 ns early at fast, so the estimate's offset
  at slow is about 0.1 ns wider for the new trees than release 1.3's trees showed. The fast corner, which the
  boundary's hold depends on, is within its target (D2), the top's hold is met at every partition port, and setup
  keeps +0.837 ns. Both figures were measured only on the released layout (``make integration-figures`` was not run
  on the development layouts), so they rest on one attempt.
- **Spares: 4 of the partition's 16,002 function cells see 27 to 29 spares within 100 um, against 30.** The
  spares are placed after the repair stage, and the routing stage's hold repair then adds cells where the spares are
  thinnest; the worst, 27, is at the hold delay cell ``hold5137``. The top's worst is 30. The count of the four comes
  from the final DEF (spare cells without their tie cells, centre to centre), the worst from the final stage's
  report.
- **Hold delay on six time stamp ports above release 1.3's.** One delay cell of 0.40 to 0.43 ns sits on each of
  ``ts2_time[0]``, ``[1]``, ``[3]``, ``[9]``, ``[15]`` and ``ts3_time[19]``, where release 1.3 repaired with buffers
  alone. The most on any port is 0.426 ns against release 1.3's 0.444 ns, and the port budgets are met.

None of these figures is judged by the sign-off (the locked limits are unchanged), so none is a row of
``signoff/pending``. They stand here, in the release notes and in the README.

Partition clock tree
--------------------

The clock stage (``flow/gsac_anode/clock.tcl``, procedures in ``flow/clock_tap.tcl``) clones the nine gates whose
registers reach into a second region (the east column and the two bands between the macro rows), places every gate at
its registers' centroid, builds each gate's tree and takes out the root buffers that only repeat their gate. The 565
free registers form 13 groups of up to 48 under root buffers of their own. A tree from ``clk_core`` then carries the
clock to the 99 gates, the 8 SRAM clock pins and the 13 roots, with its 39 buffers sized to ``sg13g2_buf_8``. Every
branch is moved between the nets of that tree until its registers meet the mean of all registers, first by the
estimate of each net's arrival (ten rounds, the best kept), then by trying the 24 nearest nets in place (two
passes), and the cells behind each gate or a group's root are sized among ``sg13g2_buf_2``, ``_4`` and ``_8``.

.. image:: ../doc/gsac_anode_clock.png
   :width: 600

The picture (``make picture-clock-anode``, from partition run dev6's layout, which run clean-08 rebuilt byte for byte) draws
the tree from the port in green, the gated branches in yellow and the free groups in cyan.

The sign-off's power check puts the partition's clock group at 3.095 mW (split by role in the table below, ``make
clock-power-split-anode``). Of its 756 tree buffers,
29 drive a single buffer or gate and carry only delay (0.151 mW), against 62 (0.471 mW) at anode-17:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Reason
   * - tree from the port, single-drive repeaters
     - 5
     - 0.060
     - the builder's repeaters on the long runs from the port on the south edge to the north end of the east column
       and into the two bands; each drives the next repeater and no branch
   * - free groups' roots with one load
     - 6
     - 0.031
     - the flow's root buffer at a group's centroid drives the builder's own root of that group's tree (in one
       group the builder's root drives a single buffer)
   * - inside the free groups' trees in the bands
     - 8
     - 0.025
     - repeaters along the bands, 100 um high and 680 um long, where a group's registers lie in a row
   * - behind a gate
     - 10
     - 0.035
     - repeaters in the trees of gates whose registers spread along a band

None of them balances one branch against another.

.. include:: ../doc/generated/clock_power_split_anode_1.4.rst

Three structures were tried for the partition's tree, each routed and judged by the sign-off's slack, electrical and
power checks and by ``make clock-figures-anode``:

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Mean, spread at slow (sign-off extraction)
     - Clock group
     - Setup, hold
   * - partition dev3
     - one free tree under a root at the free registers' centroid, tapped where it meets the gated registers
     - 1.478, 0.340 ns
     - 3.040 mW
     - +0.606, +0.126 ns
   * - partition dev4
     - free registers in 25 groups of up to 24, every branch tapped, two refining passes, SRAM pins aimed at their
       own feeding and capturing registers
     - 1.427, 0.279 ns
     - 3.525 mW
     - +0.617, +0.129 ns
   * - partition dev6 (released)
     - as dev4 with 13 groups of up to 48, and setup repaired to 0.4 ns (dev5, the same tree repaired to 0.1 ns,
       held +0.460 ns of setup)
     - 1.520, 0.273 ns
     - 3.095 mW
     - +0.809, +0.131 ns

Partition runs dev1 and dev2 let the tree builder size every cell up to ``sg13g2_buf_16`` (574 of them in dev2, 6.19 mW),
which it does for all trees built before as well, so every later run bars the two largest buffers while the builder works.

Top clock trees
---------------

The top keeps release 1.3's trunk. Its two local trees are built by the same procedures, their free registers in
groups of up to 48 along the spine, with the builder's own sizes in the tree to the branches. Tapped beside the
junctions as at release 1.3, the west tree would clock its registers about 0.4 ns after the new partition's
registers, so the west tree is tapped from the trunk's second main repeater and the east tree from its leg, the latest trunk nets at
which the registers come no later than the partition registers, and one and two delay cells close the rest.
``clk_axi`` and ``clk_host`` keep the builder's trees as at release 1.3, and their gates keep their root buffers,
because shorter gated branches there took 0.12 mW more in delay-only buffers (top run dev2).

.. image:: ../doc/gadulka_sac_clock.png
   :width: 800

The picture (``make picture-clock-top``, top run dev6's layout) draws the trunk green, the gated branches yellow and the
free groups cyan.

The sign-off's power check puts the top's clock group at 3.117 mW (split by role in the table below, ``make
clock-power-roles-top``). Of ``clk_core``'s cells, 88 carry only delay (0.294 mW, against 154 and 0.477 mW at top-15):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Reason
   * - inside the free groups' trees along the spine
     - 43
     - 0.160
     - the builder's repeaters on the long wires of the groups along the spine's strip
   * - tree from the taps to the branches
     - 14
     - 0.093
     - the builder's repeaters on the long legs of the trees to the gates and groups
   * - free groups' roots with one load
     - 4
     - 0.032
     - the flow's root buffer drives the builder's own root of that group's tree
   * - behind a gate
     - 27
     - 0.009
     - repeaters in gated trees, at the gates' low activity

``clk_axi`` and ``clk_host`` keep the builder's trees and their balancing chains (31 and 45 delay-only cells, 0.058
and 0.154 mW), as at release 1.3.

.. include:: ../doc/generated/clock_power_roles_top_1.4.rst

Worst paths
-----------

The worst path of each level at its corner, from the sign-off's timing reports of runs anode-18 and top-16:

.. code-block:: text

   anode-18 setup, func, slow_1p08V_125C, group clk_core
     Startpoint: u_ingress.out_time[2]$_DFF_PP0_
     Endpoint:   u_convert.ct_low[42]$_DFF_PP0_
     data arrival 8.7985, data required 9.6073, slack 0.8089 (MET)

   anode-18 hold, func, fast_1p32V_m40C, group clk_core
     Startpoint: lock_push$_DFF_PP0_
     Endpoint:   u_convert.active_a[9]$_DFF_PP0_
     data arrival 0.7423, data required 0.6115, slack 0.1309 (MET)

   top-16 setup, func, slow_1p08V_125C, group clk_core
     Startpoint: u_core_reset_sync.second_stage$_DFF_P_ (clk_core)
     Endpoint:   u_anode1 (clk_core, through the partition's timing model)
     data arrival 7.9847, data required 8.8219, slack 0.8372 (MET)

   top-16 hold, func, fast_1p32V_m40C, group clk_core
     Startpoint: u_axil_regs.pending_c[5]$_DFF_PP0_ (clk_axi)
     Endpoint:   u_lock_update.work_c[5]$_DFF_PP0_ (clk_core)
     data arrival 1.2353, data required 1.2329, slack 0.0024 (MET)

The top's worst hold path crosses from ``clk_axi`` to ``clk_core``. ``clk_axi``'s registers sit 0.081 ns early
against their ``clk_core`` partners at fast on the mean, and the capturing register is clocked through the gated
branch of ``u_lock_update.u_work_gate``, one of the east local tree's later branches. Flat
timing across both levels (``make flat-timing``) gives +0.809 ns of setup at slow and +0.003 ns of hold at fast, in both
modes.

Cells by class
--------------

Counted by ``make cell-classes-compare`` on both levels' final layouts, each class matched to the sign-off report of
the same layout. The partition counts hold delay cells by name (``hold<N>``) and by the delay cells' masters, the top
by the delay cells' masters alone, as its release 1.2 and 1.3 tables did.

.. include:: ../doc/generated/cell_classes_1.4.rst

Release 1.3 rebuilt
-------------------

``make release-1.3`` rebuilt release 1.3 from its commit 034aaa8 at 8 threads (which rebuilt releases 1.1 and 1.0
from theirs) in 29 min 01 s, from 02:31:11 to 03:00:12, and both levels' DEF and every GDS layer equal
``runs/release-1.3.digests.tsv``. ``make test-release-1.3-digests`` refused the rebuilt top with one byte of its DEF
changed, for the DEF alone.

.. code-block:: text

   layout_digest: pass, gsac_anode matches runs/release-1.3.digests.tsv (36 items)
   layout_digest: pass, gadulka_sac matches runs/release-1.3.digests.tsv (41 items)
   release-1.3: both levels equal the released layouts

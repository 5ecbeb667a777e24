Release 2.0 run
===============

Release 2.0 is the 125 MHz speed grade: new base layouts of the partition and of the top, both from the frozen RTL of
commit 2e08931, with ``clk_core`` at 8.000 ns and ``clk_axi`` at 16.000 ns, run by run clean-09 (partition run
anode-19, top run top-17). The sign-off command passed both levels, but release 2.0 is not signed off: the own check
``check-handoff-sdc`` fails at the top (13.0 ps against at most 10 ps) and ``make signoff`` stopped at it.

``make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` ran from a fresh clone of commit 0b46d82,
with ``build/`` an empty folder linked under /var/cache, from 11:58:07 to 13:59:21 (2 h 1 min 14 s). At 12:16, during its
nested rebuild of release 1.0 and before any stage of release 2.0, the clone was fast-forwarded to commit a7d69d7, which
changes only ``runs/release-2.0.digests.tsv`` and the run table (the digests written from the development build of
the same flow). The run rebuilt release 1.1 from its commit 8dcf508 at 8 threads (which rebuilt release 1.0 from
5574fc6) and found it equal to its committed digests, synthesized the frozen RTL at 8.000 ns and laid out the partition
and the top at their pinned 8 threads, signed off each level, ran the top's extra DRC rules, the 115 MHz check of both
levels and every own check. It ran beside development builds and a ``.ci/run`` of commit e3b0250, so its times are
longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - rebuilt release 1.1 against its committed digests (DEF and every GDS layer of both levels)
     - equal, at 8 threads from a caller at 6
   * - both levels from synthesis to GDS at 8.000 ns, 8 threads pinned, caller at 6
     - DEF and every GDS layer equal ``runs/release-2.0.digests.tsv``, written from runs anode-2.0-dev3 and
       top-2.0-dev9 of the development build (``make check-release-digests``)
   * - ``signoff run signoff/gsac_anode.toml`` (anode-19)
     - SIGNOFF PASS, 30 checks passed; ``frozen`` 3 of 3 (pins, pin order, outline against release 1.0's partition), ``equiv`` and ``rtl`` against the frozen RTL, ``sdc`` and ``slack`` at 8.000 ns with the 4.8 ns share
   * - ``signoff run signoff/gadulka_sac.toml`` (top-17)
     - SIGNOFF PASS, 31 checks passed; ``frozen`` 3 of 3 against release 1.1's top, ``equiv`` and ``rtl`` against the frozen RTL, ``levels`` on anode-19
   * - ``make drc-extra-top``
     - pass, the kit's extra rules with no marker (846 s)
   * - ``make timing-115-anode``, ``make timing-115-top`` (the 115 MHz check)
     - setup +1.232 and +0.894 ns, hold +0.102 and +0.007 ns at the partition and the top, the sign-off's ``sdc``, ``constrained`` and ``slack`` checks passed at both levels
   * - own checks
     - every own check passed up to ``check-handoff-sdc``, which failed (below), so ``make signoff`` stopped there with rc 2;
       the four checks after it (``test-check-handoff-sdc``, ``test-integration-figures``, ``test-check-lef-top``,
       ``handoff``) were then run by hand on the same build, 14:02 to 14:05, and passed. Among the passing ones: scan
       shift of both final netlists, the partition's abstract against release 1.1's, four-state reset at both levels,
       flat timing in both modes, the level figures, the clock slew of both levels (27,870 and 35,562 clock pins over six
       sessions each) and their failing cases, the failing cases of the partition's power split and cell classes,
       TopMetal2 spacing, no withdrawn macro in any netlist, the model comparison, the hand mutation campaigns (53 of 53
       and 31 of 31 caught) and their failing case, both levels against ``runs/release-2.0.digests.tsv``, the path groups'
       and the trial cost's failing cases, the frozen pin table and its failing case, and the hand-off
   * - ``signoff run signoff/gsac_anode.toml --release``
     - SIGNOFF PASS, 31 checks passed with ``record`` (19 of 19, the figures equal the recorded ones), 19 min 55 s
   * - ``signoff run signoff/gadulka_sac.toml --release``
     - SIGNOFF PASS, 32 checks passed with ``record`` (19 of 19) and ``levels``, 25 min 17 s

The sign-off's verdict lines in the run:

.. code-block:: text

   SIGNOFF PASS gsac_anode: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS gadulka_sac: 31 passed; not applicable: lock, rebuilt, record
   SIGNOFF PASS gsac_anode: 31 passed; not applicable: lock, rebuilt, levels            (--release)
   SIGNOFF PASS gadulka_sac: 32 passed; not applicable: lock, rebuilt                   (--release)
   SIGNOFF PARTIAL gsac_anode_115 (not signed off): 3 passed                            (115 MHz check)
   SIGNOFF PARTIAL gadulka_sac_115 (not signed off): 3 passed                           (115 MHz check)

``lock`` is not applicable in a clone without the locked folder beside it and passes in the working repository.
``signoff/pending`` is empty. ``.ci/run`` in a fresh clone of commit e3b0250 passed in 26 min 25 s beside the
development builds; commits 0b46d82 and a7d69d7 change the partition's clock stage, the digests and the run table,
none of which the landing checks read.

Release 1.4 rebuilt
-------------------

``make release-1.4`` rebuilt release 1.4 from its commit f0a533d (which rebuilt releases 1.1 and 1.0 from theirs) at 8
threads in the development build, from 09:16:08 to 09:51:32 (35 min 24 s, beside other runs), and both levels' DEF and
every GDS layer equal ``runs/release-1.4.digests.tsv``. An earlier start at 09:13 was stopped by hand two minutes in.

Trial at 8.000 ns
-----------------

The trial (runs anode-2.0-trial and top-2.0-trial, the repair stages of release 1.4's flow at 8.000 ns with the new
split) was committed in commit 72cdc0d, before any layout of the top and before the partition's next layout; the
partition's run anode-2.0-dev1 reached its final stage in the same make call as its trial stage, and only its global
route's timing line was read before that commit. Its worst setup path of each group at slow after repair, on the
flow's own estimate (``make path-groups-anode`` and ``make path-groups-top`` on the repair stage), and its power
targets are in the specification (section *Release 2.0*, Trial at 8.000 ns). In short: partition +0.361 ns (SRAM read
data), the conversion's multiply +0.388 ns, the bank's B2 +0.761 ns; top +0.622 ns (a time stamp pin), push +2.225 ns,
AXI4-Lite +6.287 and +6.898 ns, ``clk_axi`` to ``clk_core`` +1.004 ns, host stream +0.977 ns, crossings +6.618 and
+7.168 ns, into the partitions +1.224 ns. The totals' targets are 17.73 mW (partition) and 79.29 mW (top).

Targets
-------

Each figure is measured on the sign-off's extraction by the same script for both releases: ``make clock-figures-anode``
for the partition's insertion delays, port registers, SRAM clock pins and hold delay cells, ``make integration-figures``
for the top's insertion delays, ``make clock-figures-top`` for the ``clk_axi`` alignment and the hold delay cells at
partition ports, ``make path-groups-anode`` and ``make path-groups-top`` for the worst path of each group (release
1.4's from its own constraints), ``make cell-classes-compare`` for the top's hold delay cells, the own checks for flat
timing and clock slew, and the sign-off's reports for slack, power and drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 target
     - Release 1.4 (anode-18, top-16)
     - Release 2.0 (anode-19, top-17)
   * - ``clk_core`` / ``clk_axi`` period, functional mode
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
     - 8.695 / 17.39 ns
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
   * - setup slack at slow: partition, top, flat
     - at least +0.05 ns each
     - +0.809, +0.837, +0.809 ns
     - +0.537, +0.519, +0.519 ns (flat)
   * - hold slack at fast: partition, top, flat; hold delay cells on partition ports
     - at least +0.02 ns each; none
     - +0.131, +0.002, +0.003 ns; none
     - +0.102, **+0.007 ns, missed**, flat **+0.007 ns, missed**; none on 1,076 ports
   * - worst paths by group, slow
     - each named with its slack
     - the table below
     - the table below
   * - partition: ``clk_core`` pin to registers, mean
     - at most 1.6 ns
     - 1.520 ns
     - 1.590 ns
   * - partition: port registers against the register mean, fast
     - within 0.03 ns
     - -0.004, +0.001 ns
     - -0.002 ns in (172), -0.007 ns out (90)
   * - partition: SRAM clock pins ahead of feeding and capturing registers, slow and fast
     - 0 to 0.15 ns
     - +0.006 to +0.174 ns
     - **feeding +0.025 to +0.282 ns and capturing +0.151 to +0.225 ns at slow, missed**; feeding +0.022 to +0.120 ns
       and capturing +0.066 to +0.109 ns at fast
   * - top: port to partition registers, mean
     - at most 2.9 ns
     - 2.729 ns
     - 2.858 ns
   * - top: own ``clk_core`` registers' mean against the partition registers' mean, fast
     - 0.05 ns early to 0 ns late
     - -0.017 ns
     - -0.028 ns (1.177 against 1.205 ns)
   * - top: ``clk_axi`` registers against their ``clk_core`` partners, slow and fast
     - within 0.10 ns
     - -0.091, -0.081 ns
     - -0.044, -0.065 ns
   * - clock slew, own check, both levels
     - every clock pin within its limit at each corner and mode
     - met
     - met: 27,870 clock pins of the partition and 35,562 of the top within their limits over six sessions each
   * - partition / top clock group power, typical
     - at most 3.364 / 3.388 mW
     - 3.095 / 3.117 mW
     - **3.519 / 3.560 mW, missed**
   * - partition / top total power, typical
     - at most 17.73 / 79.29 mW
     - 16.148 / 72.039 mW
     - 17.487 / 78.208 mW
   * - hold delay cells: partition, top
     - at most 1,174, 387
     - 1,174, 387
     - 1,000 (991 by class, nine of them counted as port buffers), 344
   * - static drop per level
     - within 1.5%
     - 0.065%, 0.105%
     - 0.073%, 0.093%
   * - throughput, read-modify-write latency, lock update (bench)
     - 4 events a cycle (500 million a second), 4 cycles, within 256 cycles
     - 4, 4, 141
     - 4, 4, 141

Worst setup path of each group at slow (sign-off extraction; ``make path-groups-anode``, ``make path-groups-top``):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 at 8.695 ns (anode-18, top-16)
     - Release 2.0 at 8.000 ns (anode-19, top-17)
   * - partition: worst of all, the conversion's multiplies
     - +0.809 ns (``u_ingress.out_time[2]`` to ``u_convert.ct_low[42]``)
     - +0.536 ns (``u_convert.active_c[2]`` to ``u_convert.ct_low[42]``)
   * - partition: SRAM read data
     - +1.065 ns
     - +0.550 ns (``u_bank_odd.g_macro[1]`` ``B_DOUT[1]`` to ``captured[1]``)
   * - partition: the bank's B2 select and add
     - +1.485 ns
     - +1.583 ns (``u_bank_odd.select_macro[1]`` to ``b3_data[24]``)
   * - partition: time stamp and push pins (partition's share)
     - +1.886, +2.497 ns (of 3.235 ns)
     - +1.565, +1.871 ns (of 2.94 ns)
   * - partition: other inputs, outputs
     - +2.299, +1.182 ns
     - +1.812, +1.216 ns
   * - top: worst of all
     - +0.843 ns (the core reset synchronizer into ``u_anode1``)
     - +0.518 ns (``u_lock_update.u_divider_b.shift[0]`` to the outcome gate's enable)
   * - top: time stamp pins, push pin
     - +1.422, +2.735 ns
     - +0.861 ns (``ts3_valid`` to ``u_landing.landed_valid[3]``), +2.133 ns
   * - top: AXI4-Lite in, out
     - +7.550, +8.292 ns
     - +6.175, +6.930 ns
   * - top: ``clk_axi`` to ``clk_core``, ``clk_core`` to ``clk_axi``
     - +1.147, +1.804 ns
     - +0.890, +2.116 ns
   * - top: host stream in, out
     - +1.688, +4.297 ns
     - +0.893, +3.218 ns
   * - top: FIFO crossings, core to host and host to core (bound one core period)
     - +6.988, +7.887 ns
     - +6.550, +7.168 ns
   * - top: into and out of the partitions
     - +0.843, +1.433 ns
     - +1.416, +1.286 ns
   * - top: raw reset pins
     - +2.184 ns
     - +3.206 ns

The path groups script reads the partition's worst path equal to the sign-off's and the top's release 1.4 path
0.006 ns above it (+0.843 against +0.837 ns).

Final worst paths
-----------------

From the sign-off's timing reports of runs anode-19 and top-17:

.. code-block:: text

   anode-19 setup, func, slow_1p08V_125C
     Startpoint: u_convert.active_c[2]$_DFF_PP0_
     Endpoint:   u_convert.ct_low[42]$_DFF_PP0_
     data arrival 8.4296, data required 8.9662, slack 0.5366 (MET)

   anode-19 hold, func, fast_1p32V_m40C
     Startpoint: u_bank_odd.b3_data[31]$_DFF_PP0_
     Endpoint:   u_bank_odd.g_macro[1].u_sram/u_macro (the SRAM's write data)
     data arrival 1.0536, data required 0.9512, slack 0.1024 (MET)

   top-17 setup, func, slow_1p08V_125C
     Startpoint: u_lock_update.u_divider_b.shift[0]$_DFF_PP0_
     Endpoint:   u_lock_update.u_outcome_gate.u_cell (the gate's enable)
     data arrival 9.4259, data required 9.9445, slack 0.5186 (MET)

   top-17 hold, func, fast_1p32V_m40C
     Startpoint: u_lock_update.slope_c[9]$_DFF_PP0_
     Endpoint:   u_lock_update.u_multiplier.multiplicand_held[8]$_DFF_PP0_
     data arrival 1.2424, data required 1.2350, slack 0.0074 (MET)

Flat timing across both levels (``make flat-timing``): setup +0.519 ns at slow and hold +0.007 ns at fast in the functional mode, +12.208 and +0.142 ns in shift at slow (``make flat-timing``, run clean-09's own checks).

What was missed, and why
------------------------

None of these figures is judged by the sign-off (the locked limits are unchanged), so none is a row of
``signoff/pending``. They stand here, in the release notes and in the README. One own check fails as well.

- **Top hold at fast, +0.007 ns, and flat timing across both levels +0.007 ns, against at least +0.02 ns.** The worst hold paths run inside the lock update, from
  ``slope_c`` to the shared multiplier's held multiplicand, between two gated branches of the east local tree. The
  flow's routed repair reads +0.062 ns there (its margin 0.06 ns), and the sign-off +0.007 ns: its extraction reads
  about 0.055 ns less hold on such paths, as release 1.4 found (0.056 ns). The top's development layouts held +0.026 to
  +0.066 ns on the first partition (runs top-2.0-dev1 to dev6); the released one, laid out on the partition with
  frozen pins, +0.007 ns. A routed repair margin of 0.08 ns, or an ECO of the two endpoints below +0.02 ns, would close
  it; neither was run before the recorded run.
- **Partition SRAM clock pins up to 0.282 ns ahead of their feeding registers and 0.151 to 0.225 ns ahead of their
  capturing registers at slow, against 0 to 0.15 ns.** The tapping rule aims each SRAM clock pin 0.08 ns ahead of the
  mean of its feeding and capturing registers together, and at slow those registers spread over more than the
  window around a macro, so no tap holds both. The fast corner is within 0 to 0.15 ns at every pin, and setup and hold at every SRAM pin are met
  (SRAM read data +0.550 ns at slow). Runs anode-2.0-dev1 (up to +0.175 and -0.037 ns) and dev2 (+0.301 and +0.231 ns)
  missed it too.
- **Partition clock group 3.519 mW against at most 3.364 mW.** The netlist synthesized and placed at 8.000 ns places a
  gate's registers less tightly: the leaf clusters hold fewer registers, 13 gates are cloned (9 at release 1.4), and the
  trees hold 793 buffers against 756, most of them ``sg13g2_buf_4``. Four clock-stage changes were tried on the trial's
  placement (table below); none reached the target without breaking the mean or the spread. The partition's total
  power is within its target.
- **Top clock group 3.560 mW against at most 3.388 mW.** The top's layouts on the first partition took 3.32 to 3.35 mW
  (runs top-2.0-dev1 to dev6, met), and the released one, built by the same flow on the partition with frozen pins and
  sized SRAM clock drivers, 0.22 mW more. Its cause was not found before the recorded run; the top's total power is
  within its target.

- **Own check ``check-handoff-sdc`` fails at the top.** The top's stand-alone hand-off SDCs, read in a clean OpenSTA
  session, give three figures 12.8 to 13.0 ps apart from the sign-off's (at most 10 ps): the output setup to
  ``scan_out[2]`` at slow and at fast and the setup of ``ts1_valid`` at fast. The hand-off file counts each port budget
  from one reference pin, the register nearest the mean at all corners together, while the sign-off picks the nearest
  register at each corner alone; release 2.0's top spreads its registers more (the boundary branches are aimed ahead of
  their trees), so no single pin lies within 10 ps of every corner's mean. The partition's files are within 1.7 ps. The
  check stays in as a listed miss; ``make signoff`` stopped at it, and the checks after it were run by hand.

Besides these, two time stamp ports carry one hold delay cell each (``ts1_time[4]``, 0.390 ns, and ``ts2_time[14]``,
0.336 ns), against six at release 1.4, and the partition's registers spread over 0.261 ns at slow (release 1.4 0.273 ns; no
release 2.0 target).

Power
-----

The sign-off's power check (typical corner, functional mode, the bench's activity at 125 MHz): partition 17.487 mW
with 3.519 mW in its clock group, the top 78.208 mW with its four partitions (8.258 mW of its own, 3.560 mW in its clock
group). Split by role (``make clock-power-split-anode``, ``make clock-power-roles-top``):

.. include:: ../doc/generated/clock_power_split_anode_2.0.rst

.. include:: ../doc/generated/clock_power_roles_top_2.0.rst

Cells by class
--------------

Counted by ``make cell-classes-compare`` on both levels' final layouts against release 1.4's (run clean-08's build).
The function cells are 91 fewer at the partition and 189 fewer at the top than release 1.4's, with 0.5% and 0.3% less
area: synthesis at 8.000 ns and the repairs added no function cells by resizing.

.. include:: ../doc/generated/cell_classes_2.0.rst

Clock figures
-------------

.. include:: ../doc/generated/clock_figures_anode_2.0.rst

.. include:: ../doc/generated/clock_figures_2.0.rst

115 MHz check
-------------

The release 2.0 layouts were timed once at the 115 MHz grade's clocks, in run clean-09 after the top's extra DRC
rules: ``make timing-115-anode`` (``signoff/gsac_anode_115.toml``, design file ``designs/gsac_anode_115.json``,
output ``build/signoff/gsac_anode_115``) and ``make timing-115-top`` (``signoff/gadulka_sac_115.toml``,
``designs/gadulka_sac_115.json``, ``build/signoff/gadulka_sac_115``). Each mode sets ``clk_core_period`` to 8.695 ns
before the SDC is read, so ``clk_axi`` is 17.39 ns, and the design files name those periods as their targets.

.. code-block:: text

   SIGNOFF PARTIAL gsac_anode_115 (not signed off): 3 passed (sdc 20 of 20, constrained 19 of 19, slack 39 of 39)
     period_ns=8.695 setup_slack_ns=1.2316 hold_slack_ns=0.10235
   SIGNOFF PARTIAL gadulka_sac_115 (not signed off): 3 passed (sdc 22 of 22, constrained 19 of 19, slack 45 of 45)
     period_ns=8.695 setup_slack_ns=0.89428 hold_slack_ns=0.007368

The partial verdict is the sign-off's for a run of some checks; every check that ran passed. Release 1.4's own sign-off
at those periods held setup +0.809 and +0.837 ns and hold +0.131 and +0.002 ns.

Development layouts
-------------------

Release 2.0's development runs are numbered per level with the release in their names (the run table's
``anode-2.0-*`` and ``top-2.0-*`` rows); commits 72cdc0d and ab6586b call the first ones ``anode-dev1`` and
``top-dev1``. Each was judged by the sign-off's parasitics, slack, electrical, clocks and power checks in a run of its
own folder, by ``make clock-figures-anode`` or ``make clock-figures-top`` and by ``make integration-figures`` (which
takes such a partial run for a development layout), before the next was started. Every layout reached detailed
routing only from a repair stage whose setup and hold were met on the estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - anode-2.0-trial, top-2.0-trial
     - release 1.4's flow with the clocks at 8.000 ns and the new split, to the repair stage
     - every path group met on the estimate (+0.361 and +0.622 ns); the top's landing registers 0.11 ns late at fast,
       516 hold delay cells at its repair stage
   * - anode-2.0-dev1
     - the trial's partition, routed
     - setup +0.233, hold +0.067 ns; clock group 3.662 mW; register mean 1.523 ns; the pin order differed from release
       1.0's at 140 pins (found by the sign-off's ``frozen`` check in a whole run of the partition, after the top's
       runs dev1 to dev7 had been built on its views)
   * - top-2.0-dev1
     - no gate or free group tapped inside another free group's tree
     - landing registers 1.228 ns at fast (1.310 at the trial); 15 hold delay cells on partition outputs; the top's
       registers 0.089 ns after the partition registers at fast; a stream macro's ``A_CLK`` at 0.30 ns of slew
   * - top-2.0-dev2
     - boundary lead (0.06 and 0.025 ns), branches sized to their lead, macro pins tapped anywhere, the partition
       registers' mean from the views
     - no hold delay cell on a partition port or a time stamp pin; two registers at 169 ps of slew at typical
       (``clocks`` failed), from a macro pin on an ``sg13g2_buf_2`` leaf; ``clk_axi`` +0.108 ns at slow
   * - top-2.0-dev3
     - the buffer that drives a macro clock pin at least ``sg13g2_buf_4``
     - every clock pin within its slew limit; the top's registers 0.091 ns before the partition registers at fast;
       ``clk_axi`` +0.112 ns at slow
   * - top-2.0-dev4
     - the trunk's extraction offset; the boundary lead at fast alone; aimed 0.025 ns ahead
     - the top's registers 0.032 ns late at fast; ``clk_axi`` +0.051 ns; 5 hold delay cells on partition outputs
   * - top-2.0-dev5
     - the boundary lead at both corners again; aimed 0.05 ns ahead
     - 0.008 ns late at fast; ``clk_axi`` +0.078 and -0.010 ns; no hold delay cell on partition ports or time stamp
       pins; setup +0.663, hold +0.042 ns
   * - top-2.0-dev6
     - aimed 0.1 ns ahead at slow as well
     - 0.053 ns early at fast; hold +0.026 ns
   * - top-2.0-dev7
     - aimed 0.05 ns ahead at slow as well
     - the same local-tree taps and delay cells as dev5 at its clock stage; stopped at routing
   * - anode-2.0-dev2
     - every signal pin placed as in release 1.0's partition
     - ``frozen`` 3 of 3 and every other check of a whole sign-off run but ``record`` passed (``record`` compares with
       release 1.4's figures outside ``--record``); three SRAM clock pins at 0.172 ns of slew at typical, over the
       specification's 150 ps
   * - anode-2.0-dev3 (released)
     - every buffer that drives an SRAM clock pin at least ``sg13g2_buf_4``
     - every clock pin within its slew limit; setup +0.537, hold +0.102 ns; clock group 3.519 mW; total 17.487 mW
   * - top-2.0-dev8
     - dev5's aims on anode-2.0-dev2's views
     - routed only; laid out again on dev3's views
   * - top-2.0-dev9 (released)
     - dev5's aims on anode-2.0-dev3's views
     - the top's registers 0.028 ns before the partition registers at fast; ``clk_axi`` -0.044 and -0.065 ns; no hold
       delay cell on a partition port; setup +0.519, hold +0.007 ns; clock group 3.560 mW

Partition clock power
---------------------

Four changes to the partition's clock stage were tried against its clock group, each on the same placement (partition
run anode-2.0-dev1's scan-stitched stage) and judged at the clock stage by the power of the tree's cells in a timing
session on the estimate at typical, which read 3.782 mW for dev1's own tree (3.662 mW at sign-off):

.. list-table::
   :header-rows: 1

   * - Trial
     - Why
     - Tree cells, estimated clock power, register mean and spread at slow
   * - dev1 (kept)
     - release 1.4's settings
     - 918 cells, 3.782 mW, 1.456 and 0.402 ns
   * - gated trees of ``sg13g2_buf_2`` alone
     - 521 of the gated trees' 607 buffers were ``sg13g2_buf_4`` (314 of 554 at release 1.4)
     - 1,079 cells, 3.768 mW, 1.797 ns (over the 1.6 ns target) and 0.273 ns
   * - clones only for eight registers or more in a region
     - 13 gates were cloned (9 at release 1.4), some for 4 registers
     - 975 cells, 3.704 mW, 1.474 and 1.500 ns (a band left on a far net)
   * - leaf clusters of 180 um (120)
     - the leaf clusters hold fewer registers than at release 1.4 (382 of 1,134 with four or fewer, 250 of 1,048)
     - 889 cells, 3.692 mW, 1.451 and 0.565 ns
   * - skew of 0.1 ns inside the gated trees (0.05)
     - fewer delay-only cells below gates (21 at dev1, 10 at release 1.4)
     - 1,094 cells, 3.981 mW, 1.717 ns and 0.248 ns

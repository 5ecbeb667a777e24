Release 2.1 run
===============

Release 2.1 mends three port-level defects of release 2.0's function at the 125 MHz grade (*Gadulka-SAC
specification*, Release 2.1). The partition's RTL and flow are unchanged, so its layout is release 2.0's. The top is
synthesized from the mended RTL of commit b9cb689 and laid out anew by release 2.0's flow with two changes: the
routed hold repair margin of 0.08 ns and the rule that puts each clock gate on the local tree of its registers.

The release is signed off at both levels by run clean-10 (partition run anode-21, top run top-19).
``make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record`` ran from a fresh clone of commit
b0c3ff4, with ``build/`` an empty folder linked under /var/cache, from 00:12:41 to 01:43:35 (1 h 30 min 54 s), and
ended with rc 0 (``signoff: both levels built, signed off and checked``). It rebuilt release 1.1 from its commit
8dcf508 at 8 threads (which rebuilt release 1.0 from 5574fc6) and found it equal to its digests, synthesized the
mended RTL and laid out both levels at 8.000 ns at their pinned 8 threads, signed off each level, ran the top's extra
DRC rules, the 115 MHz check of both levels and every own check. It ran beside a ``.ci/run`` of commit 505c9b7
(passed in 19 min 11 s). Its sign-off figures equal those of runs anode-20 and top-18 of the development build, which
ran the same ``make signoff`` at commit 2904eec to its end on the same layouts; ``runs/signoff.csv`` is unchanged by
clean-10's record. The tables of this record and the integration notes come from anode-20 and top-18, but for the
excerpts of the model comparison and the hand-off SDC check, which come from clean-10's own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - rebuilt release 1.1 against its committed digests (DEF and every GDS layer of both levels)
     - equal, at 8 threads from a caller at 6
   * - both levels from synthesis to GDS at 8.000 ns, 8 threads pinned, caller at 6
     - DEF and every GDS layer equal ``runs/release-2.1.digests.tsv``, written from runs anode-2.1-dev1 and
       top-2.1-dev2 of the development build (``make check-release-digests``); the partition's equal
       ``runs/release-2.0.digests.tsv`` too
   * - ``signoff run signoff/gsac_anode.toml`` (anode-21)
     - SIGNOFF PASS, 30 checks passed; ``frozen`` 3 of 3 against release 1.0's partition
   * - ``signoff run signoff/gadulka_sac.toml`` (top-19)
     - SIGNOFF PASS, 31 checks passed; ``frozen`` 3 of 3 against release 1.1's top, ``equiv`` and ``rtl`` against the
       mended RTL, ``levels`` on anode-21; setup +0.770 ns, hold +0.069 ns
   * - ``make drc-extra-top``
     - pass, the kit's extra rules with no marker
   * - ``make timing-115-anode``, ``make timing-115-top`` (the 115 MHz check)
     - setup +1.232 and +0.910 ns, hold +0.102 and +0.069 ns at the partition and the top, the sign-off's ``sdc``,
       ``constrained`` and ``slack`` checks passed at both levels
   * - own checks
     - every one passed, among them scan shift of both final netlists, the partition's abstract against release 1.1's,
       four-state reset at both levels, flat timing in both modes, the level figures, the clock slew of both levels and
       their failing cases, TopMetal2 spacing, no withdrawn macro in any netlist, the model comparison, the hand
       mutation campaigns (53 of 53, 31 of 31, 4 of 5 with 1 invisible) and their failing case, both levels against
       ``runs/release-2.1.digests.tsv``, the frozen pin table, ``check-handoff-sdc`` (largest difference 1.65 ps at the
       partition and 1.86 ps at the top) and its failing cases, and the hand-off (23 files)
   * - ``signoff run signoff/gsac_anode.toml --release``
     - SIGNOFF PASS, 31 checks passed with ``record`` (19 of 19, the figures equal the recorded ones), 11 min 47 s
   * - ``signoff run signoff/gadulka_sac.toml --release``
     - SIGNOFF PASS, 32 checks passed with ``record`` (19 of 19) and ``levels``, 16 min 33 s

The sign-off's verdict lines in the run:

.. code-block:: text

   SIGNOFF PASS gsac_anode: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS gadulka_sac: 31 passed; not applicable: lock, rebuilt, record
   SIGNOFF PASS gsac_anode: 31 passed; not applicable: lock, rebuilt, levels            (--release)
   SIGNOFF PASS gadulka_sac: 32 passed; not applicable: lock, rebuilt                   (--release)
   SIGNOFF PARTIAL gsac_anode_115 (not signed off): 3 passed                            (115 MHz check)
   SIGNOFF PARTIAL gadulka_sac_115 (not signed off): 3 passed                           (115 MHz check)

``lock`` is not applicable in a clone without the locked folder beside it and passes in the working repository.
``signoff/pending`` is empty.

Lock overflow runs (clean-11)
-----------------------------

The top's bench gained two extra runs, ``lock_overflow_mono`` and ``lock_overflow_m1``, each 2\ :sup:`24` stamps
into one lock window alone, and the hand mutation campaign ``lock-count`` (*Verification*, Long counters). The RTL,
flow and layouts are unchanged. Run clean-11: ``make signoff THREADS=6 SIGNOFF_FLAGS=--record
SIGNOFF_TOP_ARGS=--record`` from a fresh clone of commit f5a781c, ``build/`` an empty folder linked under
/var/cache, from 08:32:17 to 11:33:33 (3 h 1 min 16 s), rc 0, beside a ``.ci/run`` of the same commit (passed in
1 h 17 min 43 s).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - both levels from synthesis to GDS, 8 threads pinned, caller at 6
     - DEF and every GDS layer equal ``runs/release-2.1.digests.tsv`` (36 and 41 items)
   * - ``signoff run signoff/gsac_anode.toml`` (anode-22)
     - SIGNOFF PASS, 30 checks; mutants 27 of 30 and 20 of 20; setup +0.537 ns, hold +0.102 ns
   * - ``signoff run signoff/gadulka_sac.toml`` (top-20)
     - SIGNOFF PASS, 31 checks; mutants 28 of 30 and 19 of 20 with the extra runs (27 of 30 by the main runs
       alone), lines 1,069 of 1,075 and branches 370 of 374; the coverage check ended 850 s and the mutant check
       2,965 s into the run; setup +0.770 ns, hold +0.069 ns
   * - own checks
     - every one passed; hand mutation campaigns 53 of 53, 31 of 31, 4 of 5 with 1 invisible, and ``lock-count`` 4 of
       4 (1,479 s), ``make test-hand-mutants`` refused both of its survivors
   * - ``signoff run --release``
     - not run on this build; it passed at both levels on clean-10's build of the same layouts, and a release leaves
       the extra runs out

``runs/signoff.csv`` is unchanged by the record.

.. code-block:: text

   SIGNOFF PASS gsac_anode: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS gadulka_sac: 31 passed; not applicable: lock, rebuilt, record
   PASS  mutants      2 of 2 items passed, 2965 s                                    (top-20)
   hand_mutants: campaign lock-count: 4 of 4 caught, 0 survive that no port or register read can see, 0 other

Defects and their tests
-----------------------

Each directed test was run on release 2.0's RTL (commit 164f6a9) and on the mended RTL, at 8.000 and 8.695 ns. On
release 2.0's RTL each fails with the defect's own symptom; on the mended RTL all twelve bench runs pass.

.. list-table::
   :header-rows: 1

   * - Test (bench run ``+test=pointer_resets,domain_resets,axi_reset_commit,host_reset_tail,command_core_reset``)
     - First error on release 2.0's RTL
   * - ``axi_reset_commit``: ``rst_axi_n`` after each edge from P + 4 to P + 14 of a push whose commit takes an
       applied set, with P on a ``clk_axi`` edge and between two
     - ``rst_axi_n low after edge P + 8: WORK_A/B/C read 00000000 00000000 00000000, expected the old set ... or the
       new set ...`` (the same at P + 9)
   * - ``host_reset_tail``: ``rst_host_n`` after ``READOUT_BUSY`` falls, the host stalled after 600 and after 1,021
       to 1,023 words, and taking words on a random 70% of cycles; and 100 cycles after the last word
     - ``m_axis_tready low after 600 words: STATUS 00000051 after rst_host_n with 600 of 1,024 words taken, expected
       READOUT_ABORT set`` (every untaken case fails so)
   * - ``command_core_reset``: ``COMMAND`` READOUT, CLEAR and APPLY written while the core alone is in reset, the
       release moved across the write on both ``clk_axi`` phases, and ``COMMAND`` read in and out of the reset
     - ``AXI read of 008 answered 0, expected 2``, then a write answered OKAY with ``rst_core_n`` low and no packet

Hand mutation campaign 2.1 (``make hand-mutants``) undoes each mend: ``take_apply_in_axi_reset``,
``abort_while_busy_only``, ``command_held_in_core_reset`` and ``command_axi_side`` are caught by the run above, and
``apply_copy_in_core_reset`` survives with its written reason (*Verification*, Hand mutation campaigns). Campaigns
1.1 and 1.2 are caught 53 of 53 and 31 of 31 as before.

Targets
-------

Measured by the same scripts as release 2.0's (*Runs*, release 2.0, Targets), on runs anode-20 and top-18 of the
development build, whose layouts are release 2.1's byte for byte: ``make clock-figures-top``, ``make
integration-figures``, ``make path-groups-top``, ``make cell-classes-top``, the own checks for flat timing and clock
slew, and the sign-off's reports for slack, power and drop. The partition's figures are release 2.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 2.0 (anode-19, top-17)
     - Release 2.1 (anode-20, top-18)
   * - ``clk_core`` / ``clk_axi`` period, functional mode
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
   * - setup slack at slow: partition, top, flat
     - at least +0.05 ns each
     - +0.537, +0.519, +0.519 ns
     - +0.537, +0.770, +0.536 ns
   * - hold slack at fast: partition, top, flat; hold delay cells on partition ports
     - at least +0.02 ns each; none
     - +0.102, **+0.007**, **+0.007 ns**, missed; none
     - +0.102, +0.069, +0.049 ns; none on 1,076 ports
   * - top: time stamp, push, AXI4-Lite in / out, host stream in / out, crossings (slow)
     - each named with its slack
     - +0.861, +2.133, +6.175 / +6.930, +0.893 / +3.218, +6.550 / +7.168 ns
     - +0.780, +2.086, +6.235 / +6.721, +0.910 / +3.115, +6.504 / +7.167 ns
   * - top: port to partition registers, mean
     - at most 2.9 ns
     - 2.858 ns
     - 2.824 ns
   * - top: own ``clk_core`` registers' mean against the partition registers', fast
     - 0.05 ns early to 0 ns late
     - -0.028 ns
     - **+0.027 ns, missed** (1.220 against 1.193 ns)
   * - top: ``clk_axi`` registers against their ``clk_core`` partners, slow and fast
     - within 0.10 ns
     - -0.044, -0.065 ns
     - -0.070, -0.062 ns
   * - clock slew, own check, top
     - every clock pin within its limit
     - met
     - met, 33,858 clock pins over six sessions, worst 0.418 ns at slow (a clock gate's clock pin, within its limit)
   * - top clock group power, typical
     - at most 3.388 mW
     - **3.560 mW, missed**
     - 3.248 mW
   * - top total power, typical, with four partitions
     - at most 79.29 mW
     - 78.208 mW
     - 77.879 mW
   * - hold delay cells, top
     - at most 387
     - 344
     - 301
   * - static drop, top
     - within 1.5%
     - 0.093%
     - 0.060%
   * - hand-off SDCs against the sign-off
     - within 10 ps at every level, mode and corner
     - **12.8 to 13.0 ps at the top, missed**
     - within 1.65 ps at the partition and 1.86 ps at the top (``make check-handoff-sdc``)
   * - bench: throughput, read-modify-write latency, lock update
     - 4 events a cycle, 4 cycles, within 256 cycles
     - 4, 4, 141
     - 4, 4, 141

The 115 MHz check of the release 2.1 layouts: setup +1.232 and +0.910 ns, hold +0.102 and +0.069 ns at the partition
and the top, the sign-off's ``sdc``, ``constrained`` and ``slack`` checks passed at both levels.

Final worst paths
-----------------

From the sign-off's timing reports of run top-18 (the partition's are release 2.0's, *Runs*, release 2.0):

.. code-block:: text

   top-18 setup, func, slow_1p08V_125C
     Startpoint: u_lock_update.u_divider_b.shift[0]$_DFF_PP0_
     Endpoint:   u_lock_update.u_outcome_gate.u_cell (the gate's enable)
     data arrival 9.3340, data required 10.1037, slack 0.7697 (MET)

   top-18 hold, func, fast_1p32V_m40C
     Startpoint: u_axil_regs.status_clear[1]$_DFF_PP0_
     Endpoint:   u_axil_regs.status_clear_seen[1]$_DFF_PP0_
     data arrival 1.3072, data required 1.2383, slack 0.0689 (MET)

Flat timing across both levels (``make flat-timing``): setup +0.536 ns at slow and hold +0.049 ns at fast in the
functional mode, +12.969 and +0.152 ns in shift at slow.

What was missed, and why
------------------------

None of these figures is judged by the sign-off, so none is a row of ``signoff/pending``.

- **The top's own registers come 0.027 ns after the partition registers' mean at fast, against 0.05 ns early to 0 ns
  late.** The local trees are aimed 0.05 ns ahead of the partition registers at fast, and each root is aligned in
  steps of one delay cell, about 0.07 ns at fast, so the figure lands anywhere in a span wider than the window:
  release 2.0's development layouts came from 0.053 ns early to 0.032 ns late with the same kind of aim. Run
  top-2.1-dev3 aimed 0.10 ns ahead at fast and stopped at its clock stage, where the east root could not come within
  its tolerance (0.104 ns early). No hold delay cell sits on a partition port, and the top holds +0.069 ns at fast.
- **41 of the 93 time stamp and push ports carry one hold delay cell each** (up to 0.428 ns, ``ts3_time[17]``),
  against 2 at release 2.0 (``make clock-figures-top``). No target counts them; release 1.3's limit of half of
  release 1.2's delay per port holds (at most 0.444 ns). The routed hold repair works to 0.08 ns instead of 0.06 ns,
  and these port paths most likely sit between the two; the landing registers' clock at fast may add to it. No run
  separated the causes. The time stamps hold +0.780 ns of setup, and the top carries 301 hold delay cells in all
  against 344.
- **The partition's SRAM clock pins lead their registers by up to 0.282 ns at slow, and its clock group takes
  3.519 mW.** The partition is release 2.0's, with release 2.0's figures and causes (*Runs*, release 2.0).

Development layouts
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it tried
     - Result
   * - anode-2.1-dev1
     - the partition from its unchanged RTL and flow
     - DEF and every GDS layer equal ``runs/release-2.0.digests.tsv``
   * - top-2.1-dev1
     - the top from the mended RTL by release 2.0's flow, routed hold margin 0.08 ns
     - stopped at the clock stage: ``no net of the trunk taps the east local tree in time``. The gate of anode 1's
       echo counter stood east of the branch point, 1,100 um from its registers, and the east tree's reach to it made
       every east register 3.837 ns at slow against the 2.721 ns aim
   * - top-2.1-dev2
     - each clock gate on the local tree of its registers (commit a17d6be)
     - both trees tapped (misses -0.022 to -0.057 ns), routed with setup +0.829 and hold +0.083 ns on the flow's
       extraction; release 2.1's layout, signed off as top-18
   * - top-2.1-dev3
     - the local trees aimed 0.10 ns ahead of the partition registers at fast instead of 0.05 ns
     - stopped at the clock stage: the east root missed its target by 0.104 ns; not adopted

The side rule bears on two of release 2.0's misses as well. Release 2.0's placement, rebuilt from its commit up to
the scan stitch stage, has two clock gates west of the branch point whose registers lie east of it,
``u_lock_update.u_slope_c_gate`` and ``u_total_gate``; their local tree then reached across the spine to them.
Release 2.0's worst hold path started at ``slope_c`` (+0.007 ns), and its top's clock group took 3.560 mW with 1,276
clock tree buffers, 0.22 mW more than its layouts on the first partition. Release 2.1's top, with no gate on the far
side, takes 1,122 clock tree buffers and 3.248 mW, and its worst hold path is elsewhere (+0.069 ns). The two effects
were not separated from the higher hold margin by a run of their own.

Release 2.0 rebuilt
-------------------

``make release-2.0`` rebuilt release 2.0 from its commit 164f6a9 (which rebuilt releases 1.1 and 1.0 from theirs) at 8
threads in the development build, from 23:19:05 to 23:43:31 (24 min 26 s, beside the development sign-off), and both
levels' DEF and every GDS layer equal ``runs/release-2.0.digests.tsv``.

Power and cells
---------------

The top's sign-off power check (typical corner, functional mode): 77.879 mW with its four partitions, 3.248 mW in its
clock group, against release 2.0's 78.208 and 3.560 mW. By class (``make cell-classes-top``, run top-18): 16,338
function cells against release 2.0's 16,280 (the mends add 147 cells to the synthesized netlist, 13,368 against
13,221), 1,122 clock tree buffers and 111 clock gates, 301 hold delay cells against 344, 275 port buffers, 1,722
spare cells with their tie cells, 6,599 decap cells and 1,317 antenna diodes.

.. include:: ../doc/generated/clock_power_roles_top_2.1.rst

.. include:: ../doc/generated/cell_classes_2.1.rst

Clock figures
-------------

.. include:: ../doc/generated/clock_figures_2.1.rst

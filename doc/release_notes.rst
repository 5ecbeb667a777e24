Release notes
=============

Release 2.1
-----------

Gadulka-SAC 2.1 mends three port-level defects of release 2.0's function, at the same 125 MHz grade (*Gadulka-SAC
specification*, Release 2.1). ``clk_core`` runs at 8.000 ns, ``clk_axi`` at 16.000 ns, ``clk_host`` at 10 ns and scan
shift at 25 MHz, with release 2.0's port budgets, uncertainty, derates and corners.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

- An AXI reset never commits the cleared pending set. After a driver restart that resets the AXI domain alone, the
  working set is the set that was working before, or the pending set if a commit took it before the reset. Release
  2.0 could commit an all-zero set with ``CAL_VALID`` set, so that every count landed in bin 0.
- ``STATUS.READOUT_ABORT`` is set by a ``rst_host_n`` that comes before the host has taken the readout's last word,
  also after ``READOUT_BUSY`` has fallen. ``READOUT_BUSY`` still falls when the core has written the last word into
  the stream FIFO, so it does not mean that the host has the spectrum. Release 2.0 lost up to 512 words without the
  bit.
- ``COMMAND`` is a core-side register. A write while the core is in reset is answered SLVERR and is not carried out,
  an ``APPLY`` included; write it again after the reset. Release 2.0 answered OKAY and dropped the command.
- ``REVISION`` reads 0x0001_0003, so software tells release 2.1 from releases 1.2 to 2.0 (0x0001_0002).

The register map, the stream format and every other behaviour are release 2.0's. The three cases and the edges at
which requests meet are given in *Gadulka-SAC interface* (Coefficient sets, Aborted spectra, the resets table and
Requests that meet).

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's RTL is unchanged, and its layout is release 2.0's: ``gsac_anode``'s DEF and every GDS layer equal
``runs/release-2.0.digests.tsv``, so its masks, views and figures do not change. The top is synthesized from the
mended RTL and laid out anew by release 2.0's flow with two changes: each clock gate joins the local clock tree on the
side of its registers (a gate placed far from its registers had made every register of one tree 1 ns late), and the
routed hold repair works to 0.08 ns instead of 0.06 ns, for the 0.02 ns at sign-off that release 2.0 missed. The top
keeps release 1.1's pins, pin order and outline, so the chip's floorplan and the abstract's pins do not change; every
other mask of the top changes. The mends add 147 cells to the top's synthesized netlist (13,368 against 13,221).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Target
     - Release 2.0 (anode-19, top-17)
     - Release 2.1 (anode-20, top-18)
   * - ``clk_core`` / ``clk_axi`` period
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
   * - setup slack: partition, top, flat
     - at least +0.05 ns each
     - +0.537, +0.519, +0.519 ns
     - +0.537, +0.770, +0.536 ns
   * - hold slack at fast: partition, top, flat
     - at least +0.02 ns each
     - +0.102, **+0.007, missed**, **+0.007 ns, missed**
     - +0.102, +0.069, +0.049 ns
   * - hold delay cells on partition ports
     - none
     - none
     - none
   * - top: own registers against the partition registers' mean, fast
     - 0.05 ns early to 0 ns late
     - -0.028 ns
     - **+0.027 ns, missed**
   * - top: ``clk_axi`` registers against their ``clk_core`` partners, slow and fast
     - within 0.10 ns
     - -0.044, -0.065 ns
     - -0.070, -0.062 ns
   * - clock group power, typical: partition, top
     - at most 3.364, 3.388 mW
     - **3.519, 3.560 mW, missed**
     - **3.519 mW, missed** (the partition is release 2.0's), 3.248 mW
   * - total power, typical: partition, top with four partitions
     - at most 17.73, 79.29 mW
     - 17.487, 78.208 mW
     - 17.487, 77.879 mW
   * - static drop per level
     - within 1.5%
     - 0.073%, 0.093%
     - 0.073%, 0.060%
   * - hand-off SDCs against the sign-off, each level, mode and corner
     - within 10 ps
     - **12.8 to 13.0 ps at the top, missed**
     - within 1.65 ps at the partition and 1.86 ps at the top
   * - throughput, read-modify-write latency, lock update (bench)
     - 4 events a cycle, 4 cycles, within 256 cycles
     - 4, 4, 141
     - 4, 4, 141

The full table, with the worst path of each group, is in *Runs*, release 2.1, and in the README.

Misses
~~~~~~

None of these is judged by the sign-off, so none is a row of ``signoff/pending``. The partition's figures are release
2.0's, its SRAM clock pins' lead at slow (up to 0.282 ns, 0.15 ns wanted) and its clock group (3.519 mW, 3.364 mW
wanted) among them. The top's own ``clk_core`` registers come 0.027 ns after the partition registers' mean at fast
(0.05 ns early to 0 ns late wanted), because each local tree's root is aligned in steps of about 0.07 ns there; a
layout aimed 0.05 ns further ahead stopped at its clock stage. No hold delay cell sits on a partition port. 41 of the
93 time stamp and push ports carry one hold delay cell each (up to 0.428 ns), against 2 at release 2.0, most likely
from the higher routed hold margin; no target counts them, and the time stamps hold +0.780 ns of setup.

Integration
~~~~~~~~~~~

Every view of the partition is release 2.0's. The top's Liberty models, LEF, netlist, SPEF and GDS are new, and its
insertion delays differ from release 2.0's (*Integration notes*, Clock insertion delay), so rebalance a chip tree
that was built to release 2.0's figures. The top's abstract keeps every pin, pin shape and obstruction of release
1.1's (``make check-lef-top``). The stand-alone hand-off SDCs come one per level, mode and corner (*Integration
notes*, Hand-off views).

Verdicts
~~~~~~~~

Release 2.1 is signed off at both levels by run clean-10: ``make signoff THREADS=6`` from a fresh clone of commit
b0c3ff4, which ran to its end with rc 0, then ``signoff run --release`` at both levels on the same build (*Runs*,
release 2.1). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Run
     - ``gsac_anode``
     - ``gadulka_sac``
   * - whole sign-off in ``make signoff`` (clean-10: anode-21, top-19)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` 3 of 3 against release 1.0's partition
     - SIGNOFF PASS, 31 checks passed, ``frozen`` 3 of 3, ``equiv`` and ``levels``
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks passed with ``record`` (19 of 19, the figures equal the recorded ones), 11 min 47 s
     - SIGNOFF PASS, 32 checks passed with ``record`` (19 of 19) and ``levels``, 16 min 33 s
   * - the top's extra DRC rules
     -
     - pass, the kit's extra rules with no marker
   * - the 115 MHz check
     - SIGNOFF PARTIAL of ``sdc``, ``constrained`` and ``slack``, all passed: setup +1.232, hold +0.102 ns at 8.695 ns
     - SIGNOFF PARTIAL of ``sdc``, ``constrained`` and ``slack``, all passed: setup +0.910, hold +0.069 ns at 8.695 and 17.39 ns
   * - own checks, in ``make signoff``
     - every own check passed: among them scan shift of both final netlists, four-state reset at both levels, flat
       timing in both modes, the clock slew of both levels, the hand mutation campaigns (53 of 53, 31 of 31, and 4 of
       5 with 1 invisible) and their failing case, both levels against ``runs/release-2.1.digests.tsv``, the
       hand-off SDCs within 1.86 ps of the sign-off, and the hand-off
     -

The layouts' digests are in ``runs/release-2.1.digests.tsv``, made at the pinned 8 threads; the partition's equal
release 2.0's. Rebuild release 2.1 at 8 threads before any metal-only change of it.

Release 2.0 stays buildable from its commit (``make release-2.0``), as release 1.4 does (``make release-1.4``).

Lock overflow runs
~~~~~~~~~~~~~~~~~~

After release 2.1 the top's bench gained two extra runs that take each lock count past 2\ :sup:`24` - 1 on its
own, and the hand mutation campaign ``lock-count``; the overflow flag's update with ``&`` in place of its second
``|`` had passed every earlier run. Nothing that the chip receives changes: the RTL, layouts, views and ``REVISION``
are release 2.1's. Run clean-11 signs off both levels again (*Runs*, release 2.1, Lock overflow runs).

Release 2.0
-----------

Gadulka-SAC 2.0 is the 125 MHz speed grade: new base layouts of the partition and of the top, which the sign-off
command passed with ``clk_core`` at 8.000 ns and ``clk_axi`` at 16.000 ns (*Gadulka-SAC specification*, Release
2.0). It is not signed off, because one own check fails (Verdicts below). The acquisition
chip's front end samples at 4.0 GS/s, and the block's core clock stays 1/32 of it, so four events a cycle are now 500
million a second. ``clk_host`` stays at 100 MHz and scan shift at 25 MHz. The port budgets stay in nanoseconds (time
stamps 5.65 ns, push 4.3 ns, AXI4-Lite 7.8 ns, host stream 4.0 ns), with the same uncertainty, derates and corners.

The function, the register map and the RTL are those of release 1.2 (freeze commit 2e08931): the trial at 8.000 ns met
every path group after synthesis and placement aimed at it, so no RTL change was made. ``REVISION`` still reads
0x0001_0002, so software reads a 2.0 die as 1.2; it tells the grade by the clock it is given, not by a register. Both
levels keep their pins, pin order and outlines (the partition's release 1.0's, with its macro placement and grid; the
top's release 1.1's), so the chip's floorplan and the abstracts' pins do not change. Every other mask of both levels
changes. Release 1.4 stays the 115 MHz grade: ``make release-1.4`` rebuilds it from its commit f0a533d and checks both
levels against ``runs/release-1.4.digests.tsv``.

What changed
~~~~~~~~~~~~

- Constraints: each level sets ``clk_core``'s period once per mode, and every bound of one core period or a share of
  it (the stream FIFO crossings, the ``scan_en`` bound into ``clk_host``, the raw reset bounds) follows it.
- The partition's boundary budget is split again at 8.000 ns: of 7.74 ns the top keeps 4.8 ns and the partition
  2.94 ns, and the partition's sign-off configuration holds its ports to the new share.
- Both levels are synthesized and laid out anew at 8.000 ns by release 1.4's flow. The top's clock stage keeps
  release 1.4's structure with four corrected aims (*Gadulka-SAC specification*, Clock aims of release 2.0).
- Sign-off configurations of their own names (``gsac_anode_115``, ``gadulka_sac_115``) time the release 2.0 layouts
  at the 115 MHz grade's clocks.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Target
     - Release 1.4 (anode-18, top-16)
     - Release 2.0 (anode-19, top-17)
   * - ``clk_core`` / ``clk_axi`` period
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
     - 8.695 / 17.39 ns
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
   * - setup slack: partition, top, flat
     - at least +0.05 ns each
     - +0.809, +0.837, +0.809 ns
     - +0.537, +0.519, +0.519 ns (flat)
   * - hold slack at fast: partition, top, flat
     - at least +0.02 ns each
     - +0.131, +0.002, +0.003 ns
     - +0.102, **+0.007 ns, missed**, flat **+0.007 ns, missed**
   * - hold delay cells on partition ports
     - none
     - none
     - none on 1,076 ports
   * - partition: ``clk_core`` pin to registers, mean
     - at most 1.6 ns
     - 1.520 ns
     - 1.590 ns
   * - partition: SRAM clock pins ahead of feeding and capturing registers
     - 0 to 0.15 ns at slow and fast
     - +0.006 to +0.174 ns
     - **+0.025 to +0.282 ns at slow, missed**; +0.022 to +0.120 ns at fast
   * - top: own registers against the partition registers' mean, fast
     - 0.05 ns early to 0 ns late
     - -0.017 ns
     - -0.028 ns
   * - clock group power, typical: partition, top
     - at most 3.364, 3.388 mW
     - 3.095, 3.117 mW
     - **3.519, 3.560 mW, missed**
   * - total power, typical: partition, top with four partitions
     - at most 17.73, 79.29 mW
     - 16.148, 72.039 mW
     - 17.487, 78.208 mW
   * - hold delay cells: partition, top
     - at most 1,174, 387
     - 1,174, 387
     - 1,000, 344

The full table, with the worst path of each group, is in *Runs*, release 2.0, and in the README.

Misses
~~~~~~

Four targets are missed, none of them judged by the sign-off, so none is a row of ``signoff/pending``; each is in the
run record with its attempts and what limits it. The top holds at fast with +0.007 ns, and flat timing across both
levels the same (+0.02 ns wanted), on a path
inside the lock update between gated branches, where the flow's extraction reads about 0.055 ns more hold than the
sign-off's, as at release 1.4; its repair margin of 0.06 ns leaves +0.007 ns. The partition's SRAM clock pins come
up to 0.282 ns ahead of their feeding registers and 0.225 ns ahead of their capturing registers at slow (0.15 ns
wanted), since the registers around each macro spread over more than the window; the fast corner is within it, and
setup and hold at every SRAM pin are met. The partition's clock group takes 3.519 mW (3.364 mW wanted): its netlist,
synthesized and placed at 8.000 ns, clusters its gated registers less tightly, and its trees hold 793 buffers, most of
them ``sg13g2_buf_4``, against 756; four clock-stage changes were tried (*Runs*, release 2.0). The top's clock group
takes 3.560 mW (3.388 mW wanted); its layouts on the first partition took 3.32 to 3.35 mW, and the released one, on
the partition with frozen pins, 0.22 mW more, whose cause this release did not find. The totals are within their
targets. One own check fails: the top's stand-alone hand-off SDCs read three figures 12.8 to 13.0 ps apart from
the sign-off's in a clean session (at most 10 ps), since one reference pin counts each budget at all corners where the
sign-off picks one per corner; the partition's are within 1.7 ps.

Integration
~~~~~~~~~~~

The grade's clocks are ``clk_core`` at 8.000 ns, ``clk_axi`` at 16.000 ns and ``clk_host`` at 10 ns, with scan shift
at 25 MHz (*Integration notes*, Clocks). The top reaches its own registers in 2.93 ns at slow, 1.81 ns at typical and
1.18 ns at fast from ``clk_core``, ``clk_axi``'s in 2.88, 1.75 and 1.13 ns and ``clk_host``'s in 3.35, 2.04 and 1.33 ns,
and the partition its registers in 1.59, 0.99 and 0.65 ns from its ``clk_core`` pin (*Integration notes*, Clock
insertion delay). Balance your trees to these figures; they differ from release 1.4's. The partition's Liberty models
of each corner, both LEFs and the stand-alone SDCs at 8.000 ns are rebuilt from the new layouts. Both abstracts keep
every pin, pin shape and obstruction of release 1.1's (``make check-lef-anode``, ``make check-lef-top``); only the
pins' antenna figures change. For the 115 MHz grade use release 1.4 and its views; release 2.0's layouts also meet
the 115 MHz grade's timing (``make timing-115-anode`` and ``make timing-115-top``, run clean-09: setup +1.232 and +0.894 ns, hold +0.102 and +0.007 ns at the partition and the top, the sign-off's ``sdc``, ``constrained`` and ``slack`` checks passed at both levels).

Verdicts
~~~~~~~~

Release 2.0 is not signed off. The sign-off command passed both levels in run clean-09 (``make signoff THREADS=6``
from a fresh clone of commit 0b46d82, fast-forwarded to a7d69d7, digests only, before any stage of release 2.0, then
``signoff run --release`` at both levels on the same build; *Runs*, release 2.0), but the own check
``check-handoff-sdc`` fails at the top, 13.0 ps against at most 10 ps, and ``make signoff`` stopped at it. Release
2.1 replaces release 2.0.

.. list-table::
   :header-rows: 1

   * - Run
     - ``gsac_anode``
     - ``gadulka_sac``
   * - whole sign-off in ``make signoff`` (clean-09: anode-19, top-17)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` 3 of 3 against release 1.0's partition
     - SIGNOFF PASS, 31 checks passed, ``frozen`` 3 of 3, ``equiv`` and ``levels``
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks passed with ``record`` (19 of 19, the figures equal the recorded ones), 19 min 55 s
     - SIGNOFF PASS, 32 checks passed with ``record`` (19 of 19) and ``levels``, 25 min 17 s
   * - the top's extra DRC rules
     -
     - pass, the kit's extra rules with no marker (846 s)
   * - the 115 MHz check
     - SIGNOFF PARTIAL of ``sdc``, ``constrained`` and ``slack``, all passed: setup +1.232, hold +0.102 ns at 8.695 ns
     - SIGNOFF PARTIAL of ``sdc``, ``constrained`` and ``slack``, all passed: setup +0.894, hold +0.007 ns at 8.695 and 17.39 ns
   * - own checks, in ``make signoff``
     - every own check passed up to ``check-handoff-sdc``, which failed (below), so ``make signoff`` stopped there with rc 2;
       the four checks after it (``test-check-handoff-sdc``, ``test-integration-figures``, ``test-check-lef-top``,
       ``handoff``) were then run by hand on the same build, 14:02 to 14:05, and passed. Among the passing ones: scan
       shift of both final netlists, the partition's abstract against release 1.1's, four-state reset at both levels,
       flat timing in both modes, the level figures, the clock slew of both levels (27,870 and 35,562 clock pins over six
       sessions each) and their failing cases, the failing cases of the partition's power split and cell classes,
       TopMetal2 spacing, no withdrawn macro in any netlist, the model comparison, the hand mutation campaigns (53 of 53
       and 31 of 31 caught) and their failing case, both levels against ``runs/release-2.0.digests.tsv``, the path groups'
       and the trial cost's failing cases, the frozen pin table and its failing case, and the hand-off
     -

The layouts' digests are in ``runs/release-2.0.digests.tsv``, made at the pinned 8 threads. Rebuild release 2.0 at 8
threads before any metal-only change of it. Release 1.4 stays buildable from its own commit (``make release-1.4``),
and its rebuild equals its committed digests.

Release 1.4
-----------

Gadulka-SAC 1.4 is a new base layout of the partition, with a clock tree built by the tapping rule, and of the top
on it. The function, the register map and the RTL are those of release 1.2 (freeze commit 2e08931), and ``REVISION``
still reads 0x0001_0002, so software reads a 1.4 die as 1.2. The partition keeps release 1.0's pins, their order,
its outline, its macro placement and its power grid, and its abstract keeps every pin shape and obstruction of
release 1.3's (``make check-lef-anode``), so the top's floorplan and the chip's view of both levels do not change.
Every other mask of both levels changes.

Clock structure
~~~~~~~~~~~~~~~

In the partition, each clock gate is placed at its registers' centroid, and the nine gates whose registers reach
into a second region of the floorplan are cloned with both enables. The 565 free registers form 13 groups of up to
48, each under a root buffer of its own. A tree from ``clk_core`` carries the clock to the 99 gates, the 8 SRAM clock
pins and the 13 roots, and every one of these branches is tapped from the net of that tree at which its registers
meet the mean of all registers, with its root or the cells behind its gate sized to close the rest. No buffer is
added for balance. The top keeps release 1.3's trunk, and its two local ``clk_core`` trees follow the same rule. The
partition's registers now sit 1 ns earlier, so each local tree is tapped from the trunk where its registers come no
later than the partition registers (*Gadulka-SAC specification*, Release 1.4).

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Release 1.3 (anode-17, top-15)
     - Release 1.4
   * - partition: ``clk_core`` pin to registers, mean
     - 2.484 ns
     - 1.520 ns
   * - partition: registers' spread (target at most 0.15 ns)
     - 0.105 ns
     - 0.273 ns, target missed
   * - partition: clock group power, typical (target below 3.21 mW)
     - 3.628 mW
     - 3.095 mW
   * - partition: total power
     - 16.651 mW
     - 16.148 mW
   * - partition: clock tree buffers, of them delay-only
     - 753, 67
     - 756, 29
   * - top: clock group power, typical (target below 2.78 mW, and below 3.10 mW)
     - 3.212 mW
     - 3.117 mW, target missed
   * - top: total power, the four partitions included
     - 74.153 mW
     - 72.039 mW
   * - setup slack, partition and top
     - +0.760, +0.645 ns
     - +0.809, +0.837 ns
   * - hold slack at fast, partition and top
     - +0.119, +0.054 ns
     - +0.131, +0.002 ns

Seven targets are missed (*Runs*, release 1.4). The partition's registers spread over 0.273 ns against 0.15 ns,
because the tree from the port reaches the two bands west of the macros last and the rule adds no buffer to balance
them; one SRAM clock pin is 0.174 ns ahead of its feeding registers at slow against 0.15 ns; the partition's total
power falls by 0.503 mW, 0.030 mW less than its clock group, because its hold delay cells rose from 848 to 1,174; the
top's clock group takes 3.117 mW, because the trees to its branches drive longer wires than the builder's did, though
its ``clk_core`` delay-only buffers fell from 154 to 88; six time stamp ports carry one hold delay cell where release 1.3 had none; and
at the top the partition clock pins come at up to 1.217 ns against 1.2 ns, because the west local tree is tapped from
the trunk's main path, and the top's own registers 0.132 ns after the partition registers at slow against 0.1 ns
(0.017 ns before them at fast, within its target). Four of the partition's 16,002 function cells see 27 to 29 spare
cells within 100 um instead of 30. The sign-off judges none of these figures. Timing, the port budgets, DRC, LVS and every other check are met at both
levels.

Integration
~~~~~~~~~~~

The top's insertion delay from ``clk_core`` is 2.86 ns at slow, 1.77 ns at typical and 1.15 ns at fast for its own
registers, about 0.75 ns less than release 1.3's, and ``clk_axi`` (2.83, 1.73 and 1.11 ns) and ``clk_host`` (3.34,
2.04 and 1.33 ns) follow it (*Integration notes*, Clock insertion delay). Balance your trees to these figures. The
partition reaches its registers in 1.52 ns at slow, 0.96 ns at typical and 0.64 ns at fast from its ``clk_core`` pin,
against release 1.3's 2.48, 1.55 and 1.03 ns, and its Liberty timing model of each corner carries the new insertion
delay. The hand-off's Liberty models, SDCs and LEFs of both levels are rebuilt from the new layouts. The partition's
LEF keeps every pin, pin shape and obstruction of release 1.3's (``make check-lef-anode``) and the top's of release
1.1's (``make check-lef-top``); only the pins' antenna figures change.

Verdicts
~~~~~~~~

Release 1.4 is signed off at both levels by run clean-08: ``make signoff THREADS=6`` from a fresh clone of commit
f0a533d, then ``signoff run --release`` at both levels on the same build (*Runs*, release 1.4). ``signoff/pending``
is empty.

.. list-table::
   :header-rows: 1

   * - Run
     - ``gsac_anode``
     - ``gadulka_sac``
   * - whole sign-off in ``make signoff`` (clean-08: anode-18, top-16)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` 3 of 3 against release 1.0's partition
     - SIGNOFF PASS, 31 checks passed, ``frozen`` 3 of 3 (pins, pin order, outline), ``equiv`` and ``levels``
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks passed with ``record`` (19 of 19), 12 min 05 s
     - SIGNOFF PASS, 32 checks passed with ``record`` (19 of 19) and ``levels``, 16 min 13 s
   * - the top's extra DRC rules
     -
     - pass, the kit's extra rules with no marker (917 s)
   * - own checks, in ``make signoff``
     - every one passed, the clock slew of both levels, the hand mutation campaigns (53 of 53 and 31 of 31 caught),
       the release 1.4 digests and the hand-off among them
     -

The layouts' digests are in ``runs/release-1.4.digests.tsv``, made at the pinned 8 threads. Rebuild release 1.4 at 8
threads before any metal-only change of it. Release 1.3 stays buildable from its own commit (``make release-1.3``),
and its rebuild equals its committed digests.

Release 1.3
-----------

Gadulka-SAC 1.3 is a new base layout of the top with a designed clock structure. The function, the register map and
the RTL are those of release 1.2 (freeze commit 2e08931), and ``REVISION`` still reads 0x0001_0002, so software reads
a 1.3 die as 1.2. The top's pins, their order and its outline are release 1.1's, so the chip's floorplan and the top's
abstract do not change, apart from the pins' antenna figures. The partition is release 1.1's, unchanged. Every mask
of the top changes.

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters on the west edge and reaches the four partition clock pins through a trunk of nine
``sg13g2_buf_16`` cells built before any other tree: a port buffer, three repeaters along the spine's strip below the
stream macros, a branch buffer midway between the two pin columns, and a leg repeater and a junction buffer on each
side, the junction midway between the north and the south pin. The trunk is routed on Metal4 and Metal5 with the
default rule. The top's own registers and the stream macros' ``A_CLK`` pins hang on two local trees, tapped from the
legs beside the junctions and split at the branch point, and one or two cells at each tap bring their mean arrival to
that of the partition registers at slow and at fast. ``clk_axi`` is aligned with the ``clk_core`` registers
that it exchanges data with by three delay cells at its port, and ``clk_host`` has its own tree. The trees below the
taps are built with ``sg13g2_buf_2`` and ``sg13g2_buf_4`` alone, and the gated branches first, so that the roots are
balanced against them (*Gadulka-SAC specification*, Release 1.3).

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - Release 1.2 (top-14)
     - Release 1.3 (top-15)
   * - ``clk_core`` port to the partition clock pins
     - 2.869 to 2.927 ns
     - 1.151 to 1.166 ns
   * - port to the partition registers, mean
     - 5.382 ns
     - 3.642 ns
   * - the top's own ``clk_core`` registers
     - 4.820 to 5.631 ns, mean 5.405
     - 3.525 to 3.728 ns, mean 3.615
   * - the same at fast, against the partition registers
     - 2.191 against 2.178 ns
     - 1.493 against 1.539 ns
   * - ``clk_axi`` registers against their ``clk_core`` partners, slow and fast
     - +0.149, +0.132 ns
     - -0.015, -0.030 ns
   * - clock group power, typical (target below 3.10 mW)
     - 3.78 mW
     - 3.21 mW, target missed
   * - total power of the top
     - 74.78 mW
     - 74.15 mW
   * - hold delay on the time stamp and push ports' paths
     - 0.90 to 1.33 ns a port
     - 0 to 0.444 ns, every port within half of release 1.2's
   * - hold delay cells on partition ports
     - 147
     - 0
   * - setup slack, hold slack at fast
     - +0.167, +0.053 ns
     - +0.645, +0.054 ns
   * - placed cells besides fill, decap and blocks
     - 21,578
     - 21,617

The clock group misses its target by 0.11 mW. The target assumed that the new structure removes every buffer that
only carries delay, but the tree builder still builds 108 of them (0.458 mW) inside the local trees, where it balances
the free registers against the gated branches (*Runs*, release 1.3). The trunk (0.299 mW against an estimate of 0.28)
and the root chains came out as planned.

Integration
~~~~~~~~~~~

The top's insertion delay from ``clk_core`` is 3.62 ns at slow, 2.25 ns at typical and 1.49 ns at fast for its own
registers, about 1.8 ns less than release 1.2's, and ``clk_axi`` and ``clk_host`` follow it (*Integration notes*,
Clock insertion delay). Balance your trees to these figures. The hand-off's Liberty model, SDC and LEF are rebuilt
from the new layout; the LEF keeps every pin, pin shape and obstruction of release 1.2's abstract, and only the pins'
antenna figures change (``make check-lef-top``).

Verdicts
~~~~~~~~

Release 1.3 is signed off at both levels by run clean-06: ``make signoff THREADS=6`` from a fresh clone of commit
944061a, then ``signoff run --release`` at both levels on the same build (*Runs*, release 1.3). ``signoff/pending`` is
empty. Run clean-07 repeated both on another machine from commit 9204a91, with the same verdicts and layouts equal to
``runs/release-1.3.digests.tsv``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``gsac_anode``
     - ``gadulka_sac``
   * - whole sign-off in ``make signoff`` (clean-06: anode-17, top-15)
     - SIGNOFF PASS, 30 checks passed, ``frozen`` 4 of 4 against release 1.0's partition
     - SIGNOFF PASS, 31 checks passed, ``frozen`` 3 of 3 (pins, pin order, outline), ``equiv`` and ``levels``
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks passed with ``record`` (19 of 19, the figures equal the recorded ones), 7 min 24 s
     - SIGNOFF PASS, 32 checks passed with ``record`` (19 of 19) and ``levels``, 9 min 37 s
   * - the top's extra DRC rules
     -
     - pass, the kit's extra rules with no marker (795 s)
   * - own checks, in ``make signoff``
     - every one passed, the hand mutation campaigns (53 of 53 and 31 of 31 caught), the release 1.3 digests and the hand-off among them; the clock slew check and its failing case ran afterwards and passed
     -

The layouts' digests are in ``runs/release-1.3.digests.tsv``, made at the pinned 8 threads. Rebuild release 1.3 at 8
threads before any metal-only change of it. Release 1.2 stays buildable from its own commit (``make release-1.2``),
and its rebuild equals its committed digests.

Release 1.2
-----------

Gadulka-SAC 1.2 lets software read back the per-anode disable and tell the releases apart. ``STATUS`` bits 16 to 13
(``DIS_APPLIED``) hold the applied disable mask, and bits 20 to 17 (``DIS_READOUT``) the mask that the last accepted
readout sampled, so you can see when a mask took effect and which anodes a spectrum holds. ``REVISION`` at 0x038
reads 0x0001_0002. Releases 1.0 and 1.1 answer SLVERR at that offset, so reading it tells the three apart
(*Gadulka-SAC interface*, Registers). Ports, pins, outlines, the partition and every other register are those of
release 1.1.

The ECO
~~~~~~~

The release is a metal-only ECO of release 1.1's routed top. Make rebuilds release 1.1 from its commit 8dcf508 at 8
threads, which rebuilds release 1.0 from 5574fc6, and checks the rebuild against the committed layout digests
before the ECO starts. The patch of 16 gates, written against release 1.1's final netlist, goes onto release 1.1's
spare cells, and 16 spare buffers repeat the eight mask wires, which run 1.1 to 1.5 mm from the landing and readout
registers to the AXI slave (*Gadulka-SAC specification*, ECO of release 1.1). No cell is added, removed, moved or
resized, and fill and decap stay. The partition is release 1.1's, unchanged. The figures are those of run clean-04
(partition run anode-15, top run top-13); run clean-05, which signed the release off, rebuilt the same layouts byte
for byte and gave the same sign-off figures (partition run anode-16, top run top-14).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gadulka_sac``
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 0, 0, 0, 0
   * - spares used: MUX2, AND2, OR2, NOR2, NAND2, inverter, buffer
     - 8, 3, 2, 1, 1, 1, 16 (32 of the 1,280 spares that are not tie cells)
   * - spares of the gate's type within 200 um of each gate's pins, before routing
     - 14 to 23
   * - cells whose connections changed
     - 32 spares, 10 registers of the AXI slave (data inputs)
   * - nets routed: the patch's, then those in conflict with new wires
     - 86, then 351 (437 of 19,517, sign-off ``frozen``); release 1.1 rerouted 2,833
   * - fewest free spares within 100 um of a placed function cell
     - 27
   * - worst slack of a new path, setup at slow and fast, hold at slow and fast (ns)
     - +1.318, +5.624, +1.431, +0.519
   * - antenna violations, routing markers
     - 0, 0

Every net whose wires changed is listed in the ECO's comparison of the two DEFs (``eco_metal.nets_changed.txt``). The
router routes the touched nets in release 1.1's database, where it also moves neighbouring wires. The splice then
keeps every other net's wires from the start, and takes the router's wires for a net only where its old wires
conflict with new ones: 193 nets in the first round of the routing check, 158 more in four further rounds, seven of
them clock nets. The clock tree's cells, places and sinks are unchanged (``frozen`` ``clock_tree``).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``gadulka_sac`` 1.1
     - ``gadulka_sac`` 1.2
   * - setup slack at slow (ns)
     - +0.172
     - +0.167
   * - hold slack at fast (ns)
     - +0.043
     - +0.053
   * - placed cells: all, spares, decap
     - 21,578, 1,792 (tie cells included), 4,666
     - 21,578, the same 1,792 with 32 of them in use, 4,666
   * - power (mW, workload)
     - 74.77
     - 74.78
   * - static drop (%)
     - 0.064
     - 0.064

The partition's figures are those of release 1.1 (setup +0.760 ns, hold +0.119 ns, 16.65 mW, 0.081% drop).

Masks
~~~~~

The top's GDS differs from release 1.1's on Metal1 to Metal5 and Via1 to Via4, which are the masks that this revision
remakes. TopVia1, TopMetal1, TopVia2 and TopMetal2 and every base layer are unchanged (``make check-masks-top``
against the committed digests of release 1.1). The partition's DEF and every layer of its GDS equal release 1.1's
(``make check-partition-copy``).

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of the routed DEF
   * - ``gsac_anode`` 1.1 and 1.2
     - 7c94054d09b3e9ad948dd695dbccae7d8f51985250ea0a55fa84c59d144a40a4
   * - ``gadulka_sac`` 1.1
     - 43e1ec0bb8ad334d86baf0956ab366a427f72d68a6f96a3c3d3855715073226f
   * - ``gadulka_sac`` 1.2
     - 78d0168b158b9a8abdd1ce6cc39563f9fd5baa3a73c1a1e3ab4a3de102322333

The digest of every GDS layer of release 1.1 is in ``flow/release-1.1.digests.tsv``, taken from a rebuild at 8 threads
and found equal in a second rebuild and in run clean-04. Those of release 1.2 are in ``runs/release-1.2.digests.tsv``,
written by ``scripts/layout_digest.py`` from run clean-04.

Static drop of the partition at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's static drop rose from 0.044% at release 1.0 to 0.081% at release 1.1, although its grid is unchanged
and its supply current rose by 0.07% (13.862 to 13.872 mA). The IR reports of both releases, repeated exactly by
``signoff run --only power,ir``, place the whole rise on one VDD rail at y = 695.52 um, beside the new cell
``decap_3706``. Its Metal1 supply finger overlaps the neighbouring flip-flop's finger by 5 nm, and the drop analysis
takes that overlap as a 38.3 ohm resistor in series with the rail, which the 20 uA of the rail's far end must cross.
Without that one decap cell the same analysis gives 0.047% (0.561 mV), and without any decap 0.044% (0.526 mV). The
figure follows such overlaps of abutting cells rather than the grid or the current (release 1.0 already held 638
such resistors, release 1.1 has 1,480), and both releases are far inside the 1.5% limit.

Verdicts
~~~~~~~~

Release 1.2 is signed off at both levels by run clean-05: ``make signoff THREADS=6`` from a fresh clone of commit
44dd32d with an empty build folder linked under /var/cache (``runs/release-1.2.rst``), then
``signoff run --release`` at both levels on the same build.

.. list-table::
   :header-rows: 1

   * - Run
     - ``gsac_anode``
     - ``gadulka_sac``
   * - whole sign-off in ``make signoff`` (clean-05: anode-16, top-14)
     - SIGNOFF PASS, 31 checks passed, ``frozen`` 4 of 4 against release 1.0's partition
     - SIGNOFF PASS, 32 checks passed, ``frozen`` 5 of 5, ``equiv`` and ``levels`` among them
   * - ``signoff run --release``
     - SIGNOFF PASS, 32 checks passed with ``record`` (the figures equal the recorded ones), 13 min 48 s
     - SIGNOFF PASS, 33 checks passed with ``record`` (the figures equal the recorded ones) and ``levels``, 16 min 54 s
   * - the top's extra DRC rules on the ECO GDS
     -
     - pass, no marker (743 s)
   * - own checks, in ``make signoff``
     - every one passed, the hand mutation campaigns (53 of 53 and 31 of 31 caught) and the hand-off among them
     -
   * - earlier: whole sign-off in ``make signoff`` (clean-04: anode-15, top-13)
     - SIGNOFF OPEN, 30 checks passed, ``frozen`` refused (below)
     - SIGNOFF OPEN, 31 checks passed, ``levels`` open on the partition's run

Run clean-04 left both levels open, and ``--release`` failed at both, on one cause. Release 1.2's partition
configuration named release 1.1's rebuilt partition as its ``[frozen]`` start. The partition of release 1.2 is
release 1.1's byte for byte, and the sign-off refuses a start that equals the final layout ("frozen.start is the
final layout itself"), since such a comparison shows nothing. The top's ``levels`` check needs a partition run that
passes, so it was open with it. Those rows stood in ``signoff/pending`` as faults of the sign-off command; they were
not: the command was right to refuse, and the configuration was wrong. Release 1.2's partition is now signed off with
release 1.1's configuration, ``[frozen]`` against release 1.0's routed partition from the nested rebuild, keeping
pins, pin order, outline and placement, and ``make check-partition-copy`` shows beside it that the partition is
release 1.1's, its DEF and every GDS layer against release 1.1's committed digests. ``signoff/pending`` is empty.

Misses and open items
~~~~~~~~~~~~~~~~~~~~~

* The splice took the router's wires for 351 nets besides the patch's 86, because the router moved neighbours
  while it routed the patch, and only 193 of those conflict with the patch's own wires.
* The sign-off's mutant draw held one mutant of the new logic (the 0x038 decode), which was caught. The new logic of
  releases 1.1 and 1.2 is mutated by hand in ``make hand-mutants``, an own check beside the sign-off: in run
  clean-05 it caught all 53 and all 31 mutants, after the bench's sweep of ``STATUS`` reads across a core reset
  gained a 13-cycle reset, the parity in which a read can see the applied mask's reset value (*Verification*).
* The misses of releases 1.0 and 1.1 stand: no metal or Activ fill, the two long-counter mutants, 140 compare points
  of the partition's RTL check on random cycles, the router's Metal4 markers at partition pins, spare cells at about
  10% of the cells.

The hand-off holds the same files as release 1.1, the top's from the ECO layout. Its LEF equals release 1.1's
(``make handoff``).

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
  (53 mutants, 49 caught on release 1.1's RTL and three of its runs, four that no input could reach there). Release
  1.2 commits that campaign as ``make hand-mutants``, which catches all 53 on release 1.2's RTL and bench
  (*Verification*).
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

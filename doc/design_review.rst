Design review
=============

The plan was reviewed against the requirements by engineers who had no part in it, each working concrete cases through
it step by step. Every fault below was shown with a failing case. The plan carries the fix, and the last column names
the bench run or flow run that covers it. Bench runs are the plusargs of ``tb_gadulka_sac``, and every one of them
passes in the sign-off runs of both levels.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A readout starts while an anode still sends a stamp every cycle. The read-and-clear of word w and an event's
       update meet in one B0 register and one is lost.
     - medium
     - Readout and clear enter the banks only while acquisition is inactive and every partition is idle. Stamps that
       arrive meanwhile are dropped and counted.
     - bench ``test=readout_traffic``
   * - R2
     - The host holds ``m_axis_tready`` low. The FIFO fills after 512 words while about 8 read-and-clear operations are
       in flight, so their words are lost and ``m_axis_tlast`` falls on the wrong word.
     - medium
     - The readout issues a word only while the words in the FIFO plus those in flight stay below 512.
     - bench ``test=stream_stall``, ``test=stream_random``
   * - R3
     - The host writes b, a push commits, then the host writes c, so a push is converted with new b and old c. The lock
       update either undoes itself or overwrites a host write.
     - medium
     - Staging, pending and working sets. The update reads the working set. APPLY moves the set in at the next
       commit and restarts the lock accumulation.
     - bench ``case=coef_sets``, ``case=lock_drift``, ``test=lock_ratio``
   * - R4
     - After reset or enable, stamps arrive before the first push and are converted with the reset coefficients,
       adding 255 to bin 0 for every stamp.
     - medium
     - Stamps are dropped, and counted, until the first push after acquisition becomes active.
     - bench ``case=prepush``, ``test=prepush_drops``
   * - R5
     - A push meets a full FIFO, or comes in the cycle of a stamp. The push marker is lost, the top never commits, and
       every partition hangs. A commit that comes before its marker leaves the FIFO is missed.
     - medium
     - The push is a flag on the FIFO entry. A stamp needs two free entries. Partitions count pushes and commits. The
       top commits once per push, with a time-out that sets a status bit. The testbench later showed that a second
       push into a full FIFO still overwrote an entry, so a push that finds the FIFO full now waits for the next
       free entry (run anode-11).
     - bench ``test=push_fifo``
   * - R6
     - ``rst_host_n`` alone during readout returns the read pointer to 0 while the write pointer stays at 550, so the
       host replays stale words. ``rst_core_n`` alone gives the mirror fault.
     - high
     - Either reset clears both pointer sets. Each reset is synchronized into the other domain, the FIFO stays in reset
       until both sides are released, and the readout aborts with a status bit.
     - bench ``test=pointer_resets``, ``test=min_resets``
   * - R7
     - ``rst_axi_n`` alone asserts asynchronously and clears AXI registers that feed ``clk_core`` flops over timed
       paths, so a capture flop can go metastable. With ``rst_core_n`` alone, the slave answers OKAY to writes that the
       core drops.
     - medium
     - AXI-domain registers take a reset asserted and released on ``clk_axi`` edges. The slave answers SLVERR to
       core-side registers while the core is in reset.
     - bench ``test=domain_resets``, ``test=min_resets``; sign-off ``crossings``
   * - R8
     - In scan shift, a 0 shifted through a reset synchronizer's second stage resets every flop of its domain, so the
       chains are cleared mid-shift.
     - medium
     - In ``test_mode`` each reset synchronizer passes its reset port through.
     - ``make check-scan-anode``, ``make check-scan-top`` (scan shift of every chain with runs of zeros and the resets pulled low)
   * - R9
     - Two macros side by side fix the partition at about 1,430 um wide, so it starts near 40%, and at 52% it would be
       1.77:1.
     - high
     - Each partition stacks its macros in one column of two facing pairs beside a logic column, sized from the first
       synthesis. The die becomes about 2,260 x 2,690 um.
     - first placement at both levels (runs anode-05 and top-03), ``make check-floorplan-anode``
   * - R10
     - ``FIFO_DEPTH`` was to be set from the synthesized count, but the target counts placed cells, and placement adds
       15 to 20%.
     - medium
     - ``FIFO_DEPTH`` is set from the placed count of the first placement. Constant macro pins share a few tie cells.
     - placed counts in the run table (run anode-05)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Each lock update multiplied the last committed set, so truncation in k lowered b against the square root of c
       by about 1e-6 per update. After 100,000 updates b is about 9% low, while the lock mass itself stays in place.
     - high
     - The working set keeps the host's B0 and C0. The update keeps the total ratio Q and computes b' = B0 sqrt(Q) and
       c' = C0 Q every time, so rounding never accumulates between b and c.
     - bench ``case=lock_drift`` (200 accepted updates), ``test=lock_ratio``
   * - S2
     - An asynchronous core reset changes core registers that AXI flops sample, inside their setup window.
     - medium
     - The core domain's reset is asserted and released on ``clk_core`` edges, so every core register that the AXI
       domain reads changes only on edges, and those paths are timed.
     - bench ``test=domain_resets``, ``test=min_resets``; sign-off ``slack``
   * - S3
     - After a core reset alone, ``CTRL.ACQ_EN`` stays set, the first push commits the reset set, and every stamp adds
       255 to bin 0.
     - medium
     - A calibration-valid flag, cleared by the core reset and set when an applied set is committed. Stamps are dropped
       and counted until it is set.
     - bench ``test=domain_resets``
   * - S4
     - APPLY took the staging set at the next commit, up to a push later, so a staging write in between committed a
       mixed set.
     - medium
     - APPLY copies the staging set into a pending set on the same edge, and the commit takes the pending set.
     - bench ``case=coef_sets``
   * - S5
     - Enabling acquisition during a stalled readout mixed new counts into the unread bins.
     - medium
     - An enable takes effect only when the readout or clear has ended, and ``STATUS.ENABLE_PENDING`` shows it.
     - bench ``test=domain_resets``
   * - S6
     - A core reset alone during readout withdrew ``m_axis_tvalid`` without a handshake and left the packet open, so two
       spectra joined into one packet.
     - medium
     - The host side holds the offered word until it is taken, then closes an open packet with a zero word and
       ``m_axis_tlast``. A packet whose length is not 1,024 words is an aborted spectrum.
     - bench ``test=domain_resets``, ``test=pointer_resets``

Release 1.1 review
------------------

These rows concern the per-anode disable of release 1.1 and its ECO of the released layouts. The plan carries each
fix, and the release notes give the results of the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.0 software writes ``CTRL`` as a whole word with bits 7 to 4 at 0 (0x00000001 to set ``ACQ_EN``).
       With an enable field that reset to 0xF, that write masks every anode at the next push, and the bins, the
       counters and lock tracking stop with no error.
     - high
     - The field is a disable, ``ANODE_DIS[3:0]``, reset 0, and the applied mask resets to 0.
     - bench ``test=anode_dis_legacy``
   * - E2
     - The mask loaded on the cycle after the landed push, one cycle late for a gate at the landing register's D
       input. The first stamp of the next push then saw the old mask, so a push was not taken whole or not at all.
     - medium
     - The mask loads on the edge that lands the push, with the push pin as its enable (4.14 ns budget).
     - bench ``test=anode_dis_push``
   * - E3
     - New flops hung on the nearest ungated clock leaf load on every edge, because their copied D cones hold no
       enable. A coefficient write then clears ``ANODE_DIS``, and the applied mask loads every cycle.
     - medium
     - Each new flop is clocked as in the new netlist, ``CTRL``'s new bits behind ``CTRL``'s gate and each new group
       behind a new ``gsac_clock_gate``. Equivalence proves clock gates as enables.
     - bench ``test=anode_dis_writes``; sign-off ``equiv`` of the ECO netlist
   * - E4
     - The readout reads, clears and sums all four partitions, so a spectrum read after an anode was disabled still
       held its counts up to that push.
     - medium
     - The readout samples the applied mask when it is accepted and zeroes each disabled anode's read data before the
       sum, while it still clears that anode's bins.
     - bench ``test=anode_dis_readout``
   * - E5
     - Sites that hold only fill may lie under existing Metal1 routes. Decap, spares or new cells placed there short
       to or crowd those wires, and the partition's ECO reroutes no signal net, so DRC and LVS fail.
     - medium
     - A site is free only where no existing Metal1 or Via1 shape overlaps it, unless the router reroutes every net in
       conflict and the ECO records those nets.
     - sign-off ``drc`` and ``lvs`` in the ECO's whole run; the ECO report's count of new cells over pre-existing
       Metal1 (none expected)
   * - E6
     - Spares at 1% give about 150 cells a partition, 7 or 8 within 100 um, against a change of a few tens of gates,
       and no clock gate among them, so this release's own change could not be made in metal alone.
     - low
     - Spares are sized from the need, with scan flip-flops and clock gates in every cluster. A grid at 4% of each
       level's cells comes first, and clusters are added wherever a placed cell finds fewer than 30 spares within
       100 um, which takes the spares to about 10% of each level's cells.
     - the ECO report's count of spare cells by type within 100 um of every placed cell
   * - E7
     - After ``rst_core_n`` alone the applied mask was 0 until the first push, so a disabled anode's stamps dropped
       before that push counted in its ``DROPS_N``.
     - low
     - The applied mask loads from ``CTRL`` in every cycle from the end of a core reset until the first push lands.
     - bench ``test=anode_dis_core_reset``

Four more bench tests cover the other disable rows of *Gadulka-SAC interface*, Requests that meet:
``test=anode_dis_all`` with all four anodes disabled, ``test=anode_dis_lock`` with a lock update,
``test=anode_dis_resets`` with each reset alone and an access in the first cycle after it, and
``test=anode_dis_changes`` with changes during a readout, a clear and a push.

Release 1.2 review
------------------

These rows concern the metal-only ECO of release 1.2, which carries the read-back of the disable masks and
``REVISION`` into release 1.1's routed top. Runs anode-15 and top-13 are release 1.2's whole sign-off runs of the
partition and the top in run clean-04, its first ``make signoff`` from a fresh clone. Run clean-05 is the corrected
run after row M3's fix was found wrong (partition run anode-16, top run top-14).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The nested makes rebuild release 1.1 at the caller's thread count. The rebuilt layouts then differ from the
       released ones, while the ``frozen`` checks, which compare against the rebuild, still pass.
     - high
     - The nested makes run at 8 threads whatever the caller gives. The digests of release 1.1's routed DEF and of
       its GDS layers are committed, and make stops before the ECO when the rebuild differs from them.
     - ``make signoff THREADS=6`` from a fresh clone (run clean-04), whose rebuild matches the digests;
       ``make test-layout-digest``, which shows the check refusing a changed DEF and a moved Activ shape
   * - M2
     - The patch is cut as a cone difference against a fresh synthesis. It names unrelated gates or carries release
       1.1's change again, and needs more spares than lie in reach.
     - high
     - The patch is written against release 1.1's final netlist and counted by spare type before routing.
     - the ECO report's spares by type; ``make check-eco-patch`` and ``make test-check-eco-patch``; sign-off
       ``equiv`` and ``rtl`` in the top's whole run (top-13)
   * - M3
     - The partition's ``[frozen]`` start is release 1.0's routed partition, at a path that the nested chain no longer
       writes.
     - medium
     - As first planned, release 1.2's partition was frozen against release 1.1's rebuilt partition, keeping
       ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``netlist``, with every metal and via layer under
       ``layers``. That fix could not be judged: the partition of release 1.2 is release 1.1's byte for byte, and the
       sign-off refuses a start equal to the final layout ("frozen.start is the final layout itself"), since such a
       comparison shows nothing. Run clean-04 left the partition's run and the top's ``levels`` open on it. Fix:
       the partition is signed off with release 1.1's configuration, ``[frozen]`` against release 1.0's routed
       partition as the nested rebuild of release 1.1 writes it (``build/release-1.1/build/release-1.0/build``,
       which make keeps and names as a prerequisite of the partition's sign-off), keeping ``pins``, ``pin_order``,
       ``outline`` and ``placement``; ``make check-partition-copy`` shows that the partition is release 1.1's, its
       DEF and every GDS layer against release 1.1's committed digests.
     - the partition's whole run in ``make signoff`` (run clean-05) with ``frozen`` passing 4 of 4, the top's
       ``levels`` passing on it, ``signoff run --release`` at both levels, and ``make check-partition-copy``
   * - M4
     - The nested make stops with "not a git repository" when ``build/`` is a link outside the checkout.
     - medium
     - The nested makes run with the checkout's repository named in ``GIT_DIR``.
     - ``make signoff`` from a fresh clone with ``build/`` a link under /var/cache (runs clean-04 and clean-05)

Release 1.3 review
------------------

These rows concern the clock insertion and power recovery of release 1.3, a new base layout of the top from the frozen
RTL. They were found by reading the plan's section on release 1.3 against the released constraints, clock stage,
sign-off configurations, release chain and run records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A skew schedule leaves the top's registers on a short local tree (2.2 ns at slow against 3.7 ns for the
       partition registers), so every top-to-partition input is about 0.5 ns early at fast. The frozen partitions
       were closed for hold with minimum budgets of 0.1 ns in and 0 ns out, so about 690 inputs would need hold delay
       cells beside four pin regions (run top-05 ended so, with 2,758 hold cells and detailed routing stopped).
     - high
     - No skew schedule. The top's ``clk_core`` registers are balanced to the partition registers at slow and at
       fast, within the boundary paths' hold slack. The top's sign-off judges the partitions' budgets in both
       directions through the timing model, and hold delay cells on partition ports are counted.
     - the top's whole sign-off in run clean-06 (top-15, hold at fast on every partition port, +0.054 ns),
       ``make flat-timing`` in both modes, and ``make clock-figures-top``'s count of hold delay cells on partition
       ports: 0 against release 1.2's 147
   * - C2
     - The trunk is given a double-width, double-spacing rule, and timing repair and global routing then run on it.
       Repair after a tree with non-default rules is known to stop, and global routing has failed on such a clock net
       during repair, while the wider rule gains a few picoseconds on segments of about 440 um.
     - medium
     - The trunk is routed on Metal4 and Metal5 with the default rule, and its delay is set by the repeaters' size
       and place. A wider rule comes, if at all, only after the last timing repair and after a trial on a copy.
     - the top's clock stage and repairs completing in the clean ``make signoff`` (run clean-06, no wider rule
       tried), and the trunk's delay to each partition pin from the sign-off's extraction: 1.151 to 1.166 ns at slow
       (``make integration-figures``)
   * - C3
     - Release 1.3 is made at one thread count and records its digests, and a later metal-only ECO rebuilds it at
       another count, gets another placement and route, and stops at the digest check.
     - medium
     - The top's layout stages run at 8 threads, pinned in make whatever ``THREADS`` the caller gives, and the run
       record gives that count with the digests. Release 1.0 is checked through release 1.1's digests.
     - run clean-06, a caller at 6 threads, rebuilt the layouts that run dev7 made with a caller at 8, equal to
       ``runs/release-1.3.digests.tsv`` (``make check-release-digests``); run clean-07, a caller at 6 on another
       machine, built them equal again
   * - C4
     - A clock power target of 2.5 mW compared the top's 3.78 mW with a partition's 3.63 mW. The top's group serves
       3,140 registers of three clocks (1.20 uW each against the partition's 1.28 uW), so that target had no basis
       and its check could fail a sound release.
     - medium
     - The specification splits run top-14's clock group by cell role from the sign-off's instance power and states
       the target, release 1.2's figure less the balancing share that the new structure removes plus the trunk's
       estimate, before any layout of release 1.3. The top's total power must not rise.
     - ``make clock-power-split`` and the section *Release 1.3* of the specification (commit fb6b15b, before the
       first layout), and the sign-off's power check of release 1.3 against it: 3.21 mW in top-15, so the target is
       missed, with its cause in *Runs*, release 1.3

Release 1.4 review
------------------

These rows concern release 1.4, a new base layout of the partition with a designed clock tree and of the top on it.
They were found by reading the plan's section on release 1.4 against release 1.3's clock power split, the boundary's
hold slack and the equivalence set-up.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan kept the top's clock structure and expected its clock group to fall below 3.10 mW because the local
       trees need about 0.8 ns less delay. Release 1.3's miss comes from delay-only buffers that balance free
       registers against gated branches 0.7 to 0.9 ns behind their gates, an offset that does not depend on the
       insertion delay, so the group would land near 3.18 mW and miss again.
     - high
     - The top's local trees use the partition's tapping rule, and the top's target is stated in the specification
       from a split of top-15's clock group before the first routed layout, below 3.10 mW in any case.
     - the split tables of anode-17 and top-15 and both targets in the section *Release 1.4* of the specification
       (commit 41a7b51); the sign-off's power check of both levels in run clean-08 against them (anode-18:
       3.095 mW, met; top-16: 3.117 mW, missed, with its cause in *Runs*, release 1.4); the delay-only buffers
       counted at both levels there
   * - D2
     - The boundary's hold slack at fast is about 0.1 ns. The plan gave all of it to the top's mean offset while
       letting the partition's spread grow to 0.15 ns, so a partition output register clocked early and a top
       register clocked late could see about 0.2 ns of skew, and partition ports may take no hold delay cells.
     - high
     - The 0.1 ns is shared out: the top's mean at fast from 0.05 ns early to 0 ns late against the partition
       registers' mean, and the partition's port registers within 0.03 ns of its register mean at fast.
     - top-16's sign-off hold at fast on every partition port through the new model (+0.002 ns worst at the top),
       ``make clock-figures-top``'s count of hold delay cells on the 1,076 partition ports (0), and
       ``make clock-figures-anode`` reporting the partition's port registers apart (-0.004 and +0.001 ns at fast)
   * - D3
     - The plan said that ``equiv`` proves a cloned clock gate's scan behavior. Equivalence runs with ``test_mode``
       and ``scan_en`` at their functional values, so a clone with its test enable tied off or on the wrong net
       passes, and in scan shift its registers get no clock.
     - low
     - ``equiv`` is credited with the functional enable alone. The test enable of every gate and clone is proved by
       the scan shift simulation of the final netlist through every chain.
     - ``equiv`` of anode-18, and ``make check-scan-anode`` on its final netlist: both chains of 1,422 flops, the
       registers of the nine clones among them, shift exactly

Release 2.0 review
------------------

These rows concern release 2.0, the 125 MHz speed grade: new base layouts of both levels signed off with ``clk_core``
at 8.000 ns. They were found by reading the plan's section on release 2.0 against the partition's sign-off
configuration, the SDCs' one-period bounds, release 1.4's fast-corner windows and its power figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 8.000 ns, 7.74 ns remain for each partition boundary path, but the partition's sign-off configuration held
       every port to an SDC budget of at least 5.2 ns, the top's share at 115 MHz. A new split fails the partition's
       ``sdc`` check, and keeping 5.2 ns leaves the partition 2.54 ns instead of 3.235 ns for ports such as
       ``rd_word``, ``scan_en`` and ``test_mode`` that run about 1.2 mm to the bank bands and fan out to about 2,850
       pins. The plan said the configurations stay the same.
     - high
     - The split is stated once in the specification from the measured boundary paths (4.8 ns for the top, 2.94 ns
       for the partition), and the partition's ``interface.sdc`` share and its configuration's port entries changed
       together in one commit (386f6d8).
     - the partition's ``sdc`` and ``slack`` at 8.000 ns with the 4.8 ns share in run clean-09 (anode-19); the top's
       boundary paths through the new partition model in top-17 (``make path-groups-top``: into and out of the
       partitions)
   * - G2
     - The plan kept "the release 1.4 targets that its layouts met" but listed neither the top's register mean at
       fast (from 0.05 ns early to 0 ns late, D2) nor the SRAM clock pins' lead at fast. A top landing 0.06 ns late
       at fast against the partition's spread fails hold on about 360 partition outputs, which may take no hold
       delay cell, and the 0.79 ns read data budget counts a lead that no target would hold.
     - high
     - Both fast-corner windows are targets in the specification's section *Release 2.0*, measured on every
       development layout by the project's clock and integration figure scripts.
     - ``make clock-figures-anode`` and ``make integration-figures`` on partition run anode-2.0-dev1 and top runs
       top-2.0-dev1 to dev6 (dev7 was stopped at routing, its clock stage dev5's), and on run clean-09's layouts; top-17's
       sign-off hold at fast through the partition model; ``make clock-figures-top``'s count of hold delay cells on the
       1,076 partition ports
   * - G3
     - A 115 MHz timing run that sets the SDC's period to 8.695 ns under a design file whose target is 8.000 ns fails
       the sign-off, which wants the target met in some mode. Separately, the crossing bound and the ``scan_en``
       bound were written as 8.695, so an SDC that changed only ``create_clock`` would let Gray pointer bits skew by
       more than one sampling period at 8.000 ns while ``constrained`` still passed.
     - high
     - Each level sets the core period once (commit 84b0b8c), every one-period bound follows the clock's period, and
       the 115 MHz check runs under configurations of their own names and design files (commit ec628ba).
     - the ``sdc`` and ``constrained`` checks of anode-19 and top-17 at 8.000 ns; ``make timing-115-anode`` and ``make
       timing-115-top`` in run clean-09
   * - G4
     - Had the conversion's multiply needed a stage, the partition's ``[[fault]]`` ``commit_never_due`` names
       ``gsac_convert.sv`` by line and the assertion there lists the stage flags, so ``faults`` would fail and the new
       flag would fall outside the assertion.
     - medium
     - An RTL change would update both in the same commit and run ``faults``, mutants and coverage again. The trial
       met every path group at 8.000 ns after synthesis and placement aimed at it (specification, Trial at 8.000 ns),
       so the RTL of commit 2e08931 is unchanged and no assertion or fault entry moves.
     - no RTL change; ``rtl`` against the frozen RTL, ``faults``, ``mutants`` and ``coverage`` of anode-19 and top-17 on
       the unchanged RTL
   * - G5
     - The power targets were release 1.4's figures times 125/115, which the 1.4 netlist alone would land on, while
       closing the multiply paths at 8.000 ns needs upsizing and hold delay cells cost power too: the targets would
       be missed by construction.
     - medium
     - The clock groups keep the scaled figures (3.364 and 3.388 mW). The totals' targets come from the trial
       (17.73 and 79.29 mW: the scaled figures plus the priced cells that synthesis and repair aimed at 8.000 ns
       add, each group named), with the repair margins from the measured flow-to-sign-off gap, committed before
       any layout of the top (commit 72cdc0d).
     - the trial's tables and targets in the specification (commit 72cdc0d, before any layout of the top); the
       sign-off's power check of anode-19 and top-17 against 17.73 and 79.29 mW

Release 2.1 review
------------------

These rows concern release 2.1: three port-level defects of the RTL that release 2.0 was laid out from, each shown
by an input that the interface allows, worked cycle by cycle, and the layout faults met while the top was laid out
anew from the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``rst_axi_n`` asserted eight or nine ``clk_core`` edges after a push whose commit takes an applied set: the
       AXI reset clears the pending set on its ``clk_axi`` edge and the core cancels the apply one edge later, so
       the commit in between takes the zero set with ``CAL_VALID``. A host that sets ``CTRL.ACQ_EN`` again after a
       driver restart converts every stamp into bin 0.
     - high
     - No commit takes the pending set while the synchronized AXI reset is asserted, sampled over the same timed
       path as the cancel (commit b9cb689). No other core register takes a value from an AXI-domain register that
       the reset clears: the settings, ``CTRL`` and the mask are read as they stand, before or after the reset.
     - bench ``test=axi_reset_commit``, which fails on release 2.0's RTL; hand mutant ``take_apply_in_axi_reset``
   * - H2
     - ``rst_host_n`` after ``READOUT_BUSY`` falls, with up to 512 words in the stream FIFO and three read ahead:
       the words are lost, their bins are already cleared and ``READOUT_ABORT`` stays clear, because the abort
       counted only while the core was issuing words.
     - high
     - The read pointer that crosses to the core steps when the host takes a stored word, and a readout stays open
       until the level that the core sees is zero (commit b9cb689). The open flag lags the level by a cycle, so the
       level that the reset clears cannot close it first.
     - bench ``test=host_reset_tail``, which fails on release 2.0's RTL; hand mutant ``abort_while_busy_only``; the
       new assertion on the read-ahead in ``gsac_stream_fifo``
   * - H3
     - A ``COMMAND`` write while only ``rst_core_n`` is asserted is answered OKAY and dropped, and an ``APPLY``
       still copies the staging set. Row R7's fix answered SLVERR for core-side registers, but ``COMMAND`` was
       marked AXI-side.
     - medium
     - ``COMMAND`` is core-side: a write in a core reset answers SLVERR and neither the command nor the copy is
       taken (commit b9cb689).
     - bench ``test=command_core_reset``, which fails on release 2.0's RTL; hand mutants
       ``command_held_in_core_reset`` and ``command_axi_side``; ``apply_copy_in_core_reset`` survives with its
       written reason (*Verification*, Hand mutation campaigns)
   * - H4
     - Laid out from the mended RTL, the top's placement put the clock gate of anode 1's echo counter east of the
       branch point, 1,100 um from its registers. The east local tree, which took the gate by its position, reached
       it through a chain that made every east register about 1 ns late, and no net of the trunk could tap the tree
       in time (run top-2.1-dev1 stopped at its clock stage).
     - high
     - Each clock gate joins the local tree on the side of its registers' mean position (commit a17d6be).
     - run top-2.1-dev2: both local trees tapped, misses -0.022 to -0.057 ns at slow and fast


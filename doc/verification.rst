Verification
============

The self-checking testbench (``tb_gadulka_sac``) was written from *Gadulka-SAC interface* by an engineer who did not
write the RTL. It plays the scenarios that the reference model generates (*Reference model*) and runs directed tests
for every row of the design review. The sign-off command runs it at both levels: at the top, and for the partition
with the partition as ``dut.u_anode0``. Every run ends with ``BENCH PASS``. By the sign-off's measure
(``rtl_simulation_s``) the twelve runs of release 1.0 took 17.5 s in all at the top and 16.5 s at the partition level
on an idle machine. With release 1.1's runs they took 26.3 s at the top and 20.6 s at the partition level, on a
machine that was running other jobs, within the 40 s that it allows. The two disable runs take 4.7 s of it.
Release 1.2 adds four tests to the two disable runs and no run. In its sign-off runs anode-16 and top-14 (run
clean-05), with the 13-cycle reset added to the sweep of ``status_dis_resets``, the runs took 24.5 s at the
partition level and 22.3 s at the top, on a machine that was running other jobs. Release 1.3 changes neither the RTL nor the
testbench, which is locked as released with release 1.2. Its sign-off runs anode-17 and top-15 (run clean-06) run the
same bench on the same RTL: the sign-off's draw catches 27 of 30 and 20 of 20 mutants at the partition and 27 of 30
and 19 of 20 at the top, and gate simulation of the new top's netlist passes every run. Release 2.1 adds three
directed tests to the reset run and the testbench is no longer locked. In its runs anode-20 and top-18 the twelve
runs took 20.6 s at the partition level and 22.6 s at the top, and gate simulation passes every run at both levels.
The top's bench then gains two extra runs of 2\ :sup:`24` stamps each, ``lock_overflow_mono`` and
``lock_overflow_m1`` (see Long counters), which the twelve main runs leave out. In run clean-11 (anode-22, top-20)
the twelve main runs took 20.4 s at the partition level and 34.7 s at the top, on a machine that was also running a
``.ci/run``, and gate simulation passes every main run at both levels.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
   * - ``+test=workload +case=tests/cases/workload.scn``
     - every anode at one stamp per cycle over three lock windows, the spectrum against the model, and the figures
       ``events_per_cycle``, ``rmw_latency_cycles``, ``lock_update_cycles`` and ``stream_words_per_host_cycle``;
       its activity gives the power
   * - ``+case=tests/cases/hazards.scn``
     - hits on one bin at distances 1 to 4, neighbours, bins 0, 1, 1023, 1024, 2045 and 2046, masses out of range
   * - ``+case=tests/cases/coef_sets.scn``
     - staging, APPLY, a staging write after APPLY, the working and active registers
   * - ``+case=tests/cases/prepush.scn``
     - stamps before the first push and while the calibration is invalid
   * - ``+case=tests/cases/lock_drift.scn``
     - 200 accepted updates under a fixed drift, every committed set against B0 and C0 scaled by Q
   * - ``+case=tests/cases/lock_reject.scn``
     - every reject step and its bounds
   * - ``+case=tests/cases/axi_map.scn``
     - every register's reset value and access, SLVERR
   * - ``+test=readout_traffic,stream_stall,stream_random,prepush_drops,push_fifo,lock_ratio``
     - a readout under full-rate traffic, ``m_axis_tready`` low for 10 us, random ``m_axis_tready``, a stamp and a
       push in one cycle, a flooded gap, pushes into a full FIFO and several waiting at once, a readout while 63
       stamps wait behind an update, a forced time-out, the total ratio
   * - ``+test=pointer_resets,domain_resets,axi_reset_commit,host_reset_tail,command_core_reset``
     - ``rst_core_n`` and ``rst_host_n`` alone at every offset of a pointer update in mid-readout, each reset alone in
       mid-acquisition, an access in the first cycle after it, SLVERR in a core reset, the calibration-valid flag, an
       enable during a stalled readout, the closing of a packet cut by a core reset, the edges on which the core first
       takes stamps and pushes after its reset; ``rst_axi_n`` at each edge from 4 to 14 after a push whose commit
       takes an applied set, on both ``clk_axi`` phases (the working set is the old or the new one, whole);
       ``rst_host_n`` after ``READOUT_BUSY`` falls with 423 words, a few read-ahead words or a random share left
       untaken (``READOUT_ABORT`` set) and 100 cycles after the last word (clear); ``COMMAND`` written and read in a
       core reset, the release moved across the write (SLVERR and no effect, or OKAY and carried out)
   * - ``+test=min_resets +verilator+rand+reset+2``
     - every reset at its minimum length, alone and together, from a random start state and at each offset of a
       transfer between clocks
   * - ``+test=anode_dis_legacy,anode_dis_writes,anode_dis_push,anode_dis_readout,anode_dis_all,status_dis_applied,status_dis_readout``
     - the per-anode disable of release 1.1 in cases of the reference model (Per-anode disable, below), and the
       applied and readout masks in ``STATUS`` (Status masks and revision, below)
   * - ``+test=anode_dis_lock,anode_dis_core_reset,anode_dis_resets,anode_dis_changes,status_dis_resets,revision_reg``
     - the per-anode disable across lock updates, resets, readouts and clears (Per-anode disable, below), both
       masks in ``STATUS`` across resets, and ``REVISION``

The SRAM model returns an unknown word when a read and a write of one address meet on one edge, so a forwarding
fault shows, and it measures the read-modify-write latency at the bank macros' pins.

Per-anode disable
~~~~~~~~~~~~~~~~~

Release 1.1 adds ``CTRL.ANODE_DIS`` (*Gadulka-SAC interface*, Per-anode disable), and nine tests in two runs cover
it. The first six play a case that the reference model generates (``tests/cases/NAME.scn``), so their counters, lock
results and spectra are the model's. The last three depend on reset and readout timing, which the model does not
know, and check the testbench's own expectations. To stay within the twelve runs that the sign-off allows, pointer
and domain resets share one run, and so do the six directed tests of readout, stream, FIFO and lock ratio. The
second column names the row of the release 1.1 review (*Design review*), or the table *Anode disable* of
*Gadulka-SAC interface*, Requests that meet, that each test covers.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
     - What it checks
   * - ``anode_dis_legacy``
     - E1
     - release 1.0's register sequence with ``CTRL`` written as whole words, ``CTRL`` reading 0 after reset, two lock
       windows that pass ``MIN_COUNT`` only with all four anodes, and a readout of all four
   * - ``anode_dis_writes``
     - E3
     - every other register written with bits 7 to 4 at 1 while no anode is disabled, and at 0 while anodes 1 and 3
       are, then ``CTRL``, the counters and the spectrum
   * - ``anode_dis_push``
     - E2
     - six pushes with the mask changed within each, one of them by two writes, stamps on every anode in the push
       cycle and in the cycle after, masses out of range, the counters after every push and a spectrum in which each
       stamp has a bin of its own
   * - ``anode_dis_readout``
     - E4
     - anode 2 disabled in mid-acquisition, a readout of the other three, drops counted on the enabled anodes alone,
       a second readout that shows anode 2's bins were cleared, and a readout with anodes 0, 1 and 3 disabled
   * - ``anode_dis_all``
     - Anode disable
     - every anode disabled over three lock windows with bursts and masses out of range: no count, every push
       committed without a time-out, each window rejected at step 1 with ``LOCK_MONO`` and ``LOCK_M1`` kept
   * - ``anode_dis_lock``
     - Anode disable
     - lock windows over the enabled anodes, where the disabled anode's stamps would fail the ratio test, and a
       ``CTRL`` write while a lock update runs, which applies at the next push
   * - ``anode_dis_core_reset``
     - E7
     - ``rst_core_n`` alone with anode 1 disabled and stamps on every anode across its release: anode 1's
       ``DROPS_N`` stays 0, a push on the third edge is not taken, and the mask follows ``CTRL`` until the first push
       and then holds
   * - ``anode_dis_resets``
     - Anode disable
     - ``rst_axi_n`` alone in mid-traffic after every disable bit was written, a read of ``CTRL`` in the first cycle
       after it, and the applied mask kept until the next push; a second ``rst_axi_n`` with a ``CTRL`` write in the
       first cycle; ``rst_core_n`` alone in mid-traffic with reads of ``CTRL`` and ``EVENTS_1`` in the first cycles
       after it, and a second with a ``CTRL`` write in the first cycle, which the mask follows
   * - ``anode_dis_changes``
     - Anode disable, E2
     - a ``CTRL`` write without byte 0's strobe, pushes that change the mask just after a readout is accepted and
       while its stream is held, which leave the spectrum under the mask of its start, drops during that readout on
       the newly enabled anodes alone, a push during a clear, which still clears every anode, and pushes two edges
       before to two edges after the edge on which a ``CTRL`` write's ``s_axil_bvalid`` rises, of which only the later
       two apply it

Each test except ``anode_dis_legacy`` fails on release 1.0's top (commit 5574fc6), alone and in the run. The legacy
test checks what release 1.0 already did, so it passes there by design. Most tests first fail where they read
``CTRL`` back, which release 1.0 keeps to bits 1 and 0. The first error of each that is not such a read:

.. list-table::
   :header-rows: 1

   * - Test
     - First error on release 1.0's RTL, reads of ``CTRL`` aside
   * - ``anode_dis_writes``
     - ``anode_dis_writes.scn:164 read 0b0 is 00000002, expected 00000000`` (``EVENTS_1``)
   * - ``anode_dis_push``
     - ``anode_dis_push.scn:39 read 0a0 is 00000004, expected 00000003`` (``EVENTS_0`` after the first push)
   * - ``anode_dis_readout``
     - ``anode_dis_readout.scn:48 read 0c0 is 000001cc, expected 00000136`` (``EVENTS_2``)
   * - ``anode_dis_all``
     - ``anode_dis_all.scn:79 read 02c is 7ff58b7a, expected 7ff2c5b5`` (``ACTIVE_B`` after a disabled window)
   * - ``anode_dis_lock``
     - ``anode_dis_lock.scn:55 read 02c is 7ff00000, expected 7feea65f`` (the window is rejected)
   * - ``anode_dis_core_reset``
     - ``before the reset: disabled anode 1 counted EVENTS 97, DROPS 0, RANGE 3``
   * - ``anode_dis_resets``
     - ``rst_axi_n: disabled anode 2 counted EVENTS 606, DROPS 389, RANGE 5``
   * - ``anode_dis_changes``
     - ``anode 0 dropped 50 stamps during the readout under mask 0101``

The regenerated ``axi_map`` case also fails there, because ``CTRL`` now keeps bits 7 to 4.

The partition's bench keeps its twelve runs of release 1.0, with the regenerated ``axi_map`` case. The partition's
RTL did not change, and the disable acts in the top's landing registers and readout, which the top's runs cover.

The sign-off's mutant draw for the top (see Coverage and mutants) holds no mutant of the new logic, so the new logic
is also mutated by hand, in the campaign of release 1.1 in ``make hand-mutants`` (see Hand mutation campaigns
below). Its 53 mutants are every one-bit stuck or inverted term of the mask's clock-gate enable and of
``push_seen``, each bit of the applied and the readout mask stuck at 0 and at 1, the landing gate and each anode's
zeroing of even and odd words left out, the readout mask loaded at the wrong time, and ``CTRL``'s new bits
misplaced, reserved, or reset to 1. On release 1.2's RTL and bench all 53 are caught. When release 1.1 was made,
the same edits ran on release 1.1's RTL and on the two disable runs and ``axi_map`` alone, and four survived: the
applied mask without reset or reset to all ones, the readout's mask without reset, and the readout's mask also
loaded when a clear is accepted. Release 1.2's read-back makes the readout's mask readable, so a ``STATUS`` read
catches the last two, and the 13-cycle reset of ``status_dis_resets`` catches the first two (see Status masks and
revision).

Status masks and revision
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 makes both disable masks readable in ``STATUS``, the applied mask as ``DIS_APPLIED`` (bits 16 to 13)
and the mask of the last accepted readout as ``DIS_READOUT`` (bits 20 to 17), and adds ``REVISION`` at 0x038. Four
directed tests cover them. They share the two disable runs, so the bench keeps its twelve runs. The reference model
holds both fields and ``REVISION``, so every ``STATUS`` read of a case now compares bits 20 to 13 too (mask
0x001FFF31), and ``axi_map`` reads ``REVISION`` with the reset values and writes it with the read-only registers
instead of the unmapped addresses. The regenerated cases differ from release 1.1's only in their ``STATUS`` reads
and their accesses of 0x038. The
reset-value checks of ``domain_resets`` and ``min_resets`` include ``REVISION`` and both fields, which read 0 there
because those tests leave ``CTRL.ANODE_DIS`` at 0.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``status_dis_applied``
     - ``DIS_APPLIED`` following two ``CTRL`` writes before the first push, held across three writes and a ``STATUS``
       write of all ones within a push, and loaded from the last write at the push. A ``STATUS`` read is then
       started at 13 offsets around a push edge that changes the mask. A push before the first edge that sees
       ``s_axil_arvalid`` must show the new mask, and a push on or after the edge on which ``s_axil_rvalid`` rises
       the old one, with one switch in between. Last come six ``CTRL`` writes whose ``s_axil_bvalid`` rises from
       five edges after to two edges before a push edge, and the push loads only the two whose response came
       before it.
   * - ``status_dis_readout``
     - three readouts under masks 0110, 1001 and 0000. A ``CTRL`` write, a push and a clear between readouts leave
       ``DIS_READOUT`` alone. The second readout is held in mid-stream, where ``DIS_READOUT`` already reads its
       mask, a push changes ``DIS_APPLIED`` alone, a ``COMMAND.READOUT`` is ignored and loads nothing, and a
       ``STATUS`` write of all ones clears ``COMMAND_IGNORED`` alone. Each spectrum holds the anodes enabled at its
       start.
   * - ``status_dis_resets``
     - ``rst_axi_n`` alone with masks 1010 and 0101, with a ``STATUS`` read in its first cycle, after which both are
       kept until the next push loads ``CTRL``'s 0. ``rst_core_n`` alone, during which ``STATUS`` answers SLVERR
       with zero data to reads and a write, after which both read 0 with ``CTRL.ANODE_DIS`` at 0. A second
       ``rst_core_n`` with ``CTRL.ANODE_DIS`` at 0011, after which ``DIS_APPLIED`` follows ``CTRL`` until the first
       push and ``DIS_READOUT`` reads 0. Last, a ``STATUS`` read started at 12 offsets across the release of a
       12-cycle and of a 13-cycle ``rst_core_n`` (both parities of the release against ``clk_axi``), each of which
       must answer SLVERR, or OKAY with both masks at 0.
   * - ``revision_reg``
     - ``REVISION`` reading 0x0001_0002, three writes (all ones, zero, two bytes) answered SLVERR that leave it,
       0x03C and 0x838 still unmapped, reads answered OKAY during a 90-cycle ``rst_core_n`` while ``STATUS`` and
       ``WORK_A`` answer SLVERR, and a read in the first cycle after ``rst_axi_n``.

The sweeps of ``status_dis_applied`` place the push and the read at exact ``clk_core`` edges. On the current RTL
the reads show the new mask for a push up to the edge before ``s_axil_rvalid`` rises, and the old one from that
edge on. Every new test fails on release 1.1's RTL (commit 9e6bef8), alone and in its run:

.. list-table::
   :header-rows: 1

   * - Test
     - First error on release 1.1's RTL
   * - ``status_dis_applied``
     - ``status_dis_applied: before the first push: STATUS is 00000040, expected 0000a000 (mask 001fe000)``
   * - ``status_dis_readout``
     - ``status_dis_readout: before any readout: STATUS is 00000051, expected 0000c000 (mask 001fe000)``
   * - ``status_dis_resets``
     - ``status_dis_resets: before rst_axi_n: STATUS is 00000051, expected 000b4000 (mask 001fe000)``
   * - ``revision_reg``
     - ``AXI read of 038 answered 2, expected 0``

In the first disable run the regenerated ``anode_dis_all`` case fails first there
(``anode_dis_all.scn:101 read 00c is 00000451, expected 0001e411``), and the run stops at 40 errors within
``status_dis_applied``. The ``axi_map`` case and the runs of ``domain_resets`` and ``min_resets`` also fail there,
at their reads of ``REVISION``. The writes to 0x038 answer SLVERR on both releases, so they check nothing by
themselves.

The sign-off's draw for the top holds one mutant of the new logic, the decode of ``REVISION``, which the bench
catches. The read-back is therefore also mutated by hand, in the campaign of release 1.2 in ``make hand-mutants``:
every bit of both fields stuck at 0 and at 1, the fields swapped, moved up one bit, or ``DIS_APPLIED`` taken from
``CTRL``, the readout's mask loaded also by a clear, by any ``COMMAND.READOUT`` or in every cycle, or kept across a
core reset, the applied mask without reset or reset to all ones, ``STATUS`` answering OKAY in a core reset, and
``REVISION`` writable, core-side, at 0x03C or with a bit of either number flipped. All 31 are caught.

When release 1.2's tests were first written, two of these survived: the applied mask without reset, and reset to
all ones. ``clk_axi`` rises on every second ``clk_core`` edge, and the core reset's synchronizer releases the
core domain on a ``clk_core`` edge; the applied mask loads ``CTRL`` on the next edge. In that one cycle a ``STATUS``
read answers OKAY with the mask's reset value, if a ``clk_axi`` edge falls at its end. The 12-cycle reset of the
sweep released the core domain on the other parity, so no read of the sweep could sample that cycle. The sweep now
also runs with a 13-cycle reset, and there the read started 9 cycles into the reset answers OKAY in that cycle: 0 on
the RTL, and 0x9 (the mask before the reset) or 0xF on the two mutants.

Hand mutation campaigns
~~~~~~~~~~~~~~~~~~~~~~~

``make hand-mutants`` (``scripts/hand_mutants.py``) runs the four campaigns: the per-anode disable of release 1.1,
the mask read-back and ``REVISION`` of release 1.2, release 2.1's, which undoes each mend of its three port-level
defects, and ``lock-count``, the lock tracker's overflow flag. Each mutant is a written edit of one RTL file in
``tests/cases/hand_mutants.toml``. The script copies the RTL, checks that the unmutated copy passes all twelve main
runs of the top's bench, applies each edit to a fresh copy, runs all twelve main runs on it in the project's
simulator, and then, on a mutant that survives them, the file's extra runs (the two lock runs) one at a time up to
the first that catches it. The unmutated copy runs the extra runs beside the mutants and must pass them too. The
script prints each mutant, its verdict, the first run that caught it and that run's first error. It fails when a
mutant survives that has no written reason why no port or register read can see it, when a mutant listed with such
a reason is caught, when an edit does not apply, and when a run ends without a verdict. ``make test-hand-mutants``
shows it failing twice: the mutant that makes ``REVISION`` core-side, with its one catching run (the run holding
``revision_reg``) left out, survives and the campaign fails, and so does ``overflow_either_to_both`` without the
extra runs. Both run in ``make signoff`` among the own checks and in ``make ci``.

The ``lock-count`` campaign holds four edits of the overflow flag's update,
``overflow <= overflow | n0_next[24] | n1_next[24]``: the two wraps needed together (``&`` for the second ``|``),
the monoisotopic count's term lost, the M1 count's term lost, and the flag not held (``overflow`` dropped from the
right-hand side). Every main run passes on each of them.

One mutant carries such a reason: ``apply_copy_in_core_reset`` lets an ``APPLY`` written during a core reset copy
the staging set into the pending set. The core reset holds the apply state clear, so the pending set is read only
after an ``APPLY`` accepted out of reset, which copies the staging set again, and no port or register read can see
the first copy.

In run clean-11 (``make hand-mutants`` among the own checks of ``make signoff``, 1,479 s):

.. list-table::
   :header-rows: 1

   * - First run that catches the mutant
     - Release 1.1 campaign
     - Release 1.2 campaign
     - Release 2.1 campaign
     - ``lock-count`` campaign
   * - ``+test=workload``
     - 12
     - 9
     - 0
     - 0
   * - ``+case=tests/cases/axi_map.scn``
     - 3
     - 4
     - 0
     - 0
   * - ``+test=pointer_resets,domain_resets,axi_reset_commit,host_reset_tail,command_core_reset``
     - 0
     - 1
     - 4
     - 0
   * - the first disable run (``anode_dis_legacy`` to ``status_dis_readout``)
     - 35
     - 14
     - 0
     - 0
   * - the second disable run (``anode_dis_lock`` to ``revision_reg``)
     - 3
     - 3
     - 0
     - 0
   * - the extra run ``+test=lock_overflow_mono``
     - 0
     - 0
     - 0
     - 3
   * - the extra run ``+test=lock_overflow_m1``
     - 0
     - 0
     - 0
     - 1
   * - caught, of
     - 53 of 53
     - 31 of 31
     - 4 of 5, and 1 invisible
     - 4 of 4

``overflow_either_to_both`` and ``overflow_mono_lost`` fail first at the ``STATUS`` read after the 2\ :sup:`24`\ th
stamp (``LOCK_OVERFLOW`` clear), ``overflow_not_held`` at ``LOCK_MONO`` after the overflowed window (the update went
past step 1), and ``overflow_m1_lost`` passes the mono run and fails the M1 run at its ``STATUS`` read.

Mutants of a mask bit stuck at 1 fail in nearly every run, since every ``STATUS`` read of a case compares the masks.
Each mutant's verdict, its failing runs and its first error are in ``build/checks/hand_mutants/verdicts.tsv``.

Extra runs
~~~~~~~~~~

Each configuration adds runs of the same bench as ``[[extra_bench]]`` entries. The sign-off's coverage and mutant
checks run them, but its bench check, gate simulation and a release do not. The mutant check runs them for a mutant
that no main run catches. The partition's configuration leaves out the two lock runs, since the lock tracker is in
the top's RTL, which the partition's mutants do not touch.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Levels
     - What it checks
   * - ``+test=min_resets +verilator+rand+reset+2 +verilator+seed+N``, N = 2 to 9
     - both
     - ``min_resets`` from eight more random starts. With the main run's seed 1 that makes nine, seeds 4 and 5
       among them.
   * - ``+test=lock_overflow_mono``
     - top
     - 2\ :sup:`24` stamps in the monoisotopic window alone: ``LOCK_OVERFLOW`` at the wrap and not before, the
       update stopped at step 1, the next window accepted, every stamp counted and in the spectrum (see Long
       counters)
   * - ``+test=lock_overflow_m1``
     - top
     - the same with the M1 window

Assertions
----------

Every assertion in the RTL simulations is held off until the bench has applied and released the reset of every
domain once. From a random start a reset synchronizer can come up released, so an assertion's own reset condition
does not hold it off before the first reset. Seeds 4 and 5 of ``min_resets`` showed it: the lockstep assertion and
the stream FIFO's full-write assertion fired at 9 ns. The bench sets ``core_reset_seen``, ``axi_reset_seen`` and
``host_reset_seen`` (``tb_gadulka_sac_pkg``) as it releases each reset. It calls ``$assertoff`` at time zero and
``$asserton`` once all three are set, and prints ``assertions on after the first reset of every domain``. Note that
Verilator ignores the scope of ``$assertoff`` and turns every assertion off, while the project's simulator turns off
those under ``dut`` only. The bench has no assertion of its own, so both behave the same.

The top's assertions
~~~~~~~~~~~~~~~~~~~~

These stay in the RTL, unchanged, and have no labels, so each is named by its file and line.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Checks
   * - ``gadulka_sac.sv:540``
     - the four partitions return read data in lockstep
   * - ``gsac_axil_regs.sv:878``
     - a write response stays, unchanged, until it is taken
   * - ``gsac_axil_regs.sv:880``
     - a read response stays, unchanged, until it is taken
   * - ``gsac_axil_regs.sv:884``
     - one transaction is open at a time
   * - ``gsac_axil_regs.sv:886``
     - no ready is high while a response is on offer
   * - ``gsac_stream_fifo.sv:407``
     - the write pointer's Gray code steps one bit a cycle
   * - ``gsac_stream_fifo.sv:410``
     - the read pointer's Gray code steps one bit a cycle
   * - ``gsac_stream_fifo.sv:414``
     - the host side never holds more than three words that it has read from the FIFO and not handed over
   * - ``gsac_stream_fifo.sv:418``
     - no write meets a full FIFO
   * - ``gsac_stream_fifo.sv:422``
     - an offered stream word stays until it is taken

The partition's assertions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's five assertions, which were once removed because they fired from a random start before the first
reset, are back in its RTL with the same properties and the same disable condition, and the bench holds them off
with the top's. Synthesis reads no assertion, so no netlist changes. A bound checker in ``tb/`` was tried first, but
the sign-off's design check refuses a bind into the design's modules as the bench reaching inside the design. The
port that carries ``commit_due`` from ``gsac_ingress`` into ``gsac_convert`` and the odd bank's ``rd_valid`` are
back for the same reason. The three unlabelled ones now have labels. The project's simulator names a failed
assertion by its file and line.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Label
     - Checks
   * - ``gsac_bank.sv:284``
     - ``forward_select_onehot``
     - in B2, exactly one of the three forward selects and the macro selects is set
   * - ``gsac_bank.sv:290``
     - ``read_write_collision_forwarded``
     - B2 never takes macro data for a read that met a write of its word on one edge
   * - ``gsac_anode.sv:259``
     - ``events_clear_apart``
     - a read-and-clear never meets an event
   * - ``gsac_anode.sv:262``
     - ``banks_read_together``
     - both banks return a read in the same cycle
   * - ``gsac_convert.sv:157``
     - ``new_set_between_stamps``
     - a new coefficient set loads only while the ingress waits for the commit and no stamp is between its uses of
       C and A

The ingress's assertion
~~~~~~~~~~~~~~~~~~~~~~~

The commit that removed the assertions also removed one in ``gsac_ingress``, that a push always finds an entry
(``pin_push |-> count != FULL``). It no longer holds and is not restored: since a push that finds the FIFO full
waits for the next free entry, ``push_fifo`` pushes into a full FIFO on purpose. Bound as a trial, it failed five
times in that run and nowhere else. The promise that it stood for is now that no write meets a full FIFO and that no
push is lost while fewer than 15 wait. Both held in every run of that trial, but the bench does not check them.

Long counters
-------------

The lock tracker's counts set ``LOCK_OVERFLOW`` when either passes 2\ :sup:`24` - 1, and the event counters
saturate at 2\ :sup:`32` - 1. Two extra runs (see Extra runs) reach the lock tracker's limit with real stamps, one
window at a time:

* ``lock_overflow_mono`` sets up the windows of ``lock_ratio`` and drives 2\ :sup:`24` - 1 stamps into the
  monoisotopic window, four a cycle, and none into the M1 window. ``STATUS.LOCK_OVERFLOW`` must then read 0. One
  more stamp wraps the count, and ``LOCK_OVERFLOW`` must read 1 while the M1 count stays at 0. Eight more stamps go
  into each window, and a push closes it. The count now reads 8, so only the overflow stops the update at step 1:
  ``LOCK_REJECT`` set, ``UPDATE_COUNT`` 0 and ``REJECT_COUNT`` 1, and ``LOCK_RATIO``, ``ACTIVE_B``, ``ACTIVE_C``,
  ``LOCK_MONO`` and ``LOCK_M1`` unchanged. A design that let the update past step 1 would show the centroids in
  ``LOCK_MONO`` and ``LOCK_M1``. After both flags are cleared, the same sixteen stamps alone make the next window,
  which passes every step and gives the bench's own results of the update. Last, every stamp must be in the event
  counters (4,194,312 on each anode) and in the spectrum read back.
* ``lock_overflow_m1`` does the same with the M1 window full and the monoisotopic one empty.

So each count's term of the overflow flag is seen on its own, and the flag's hold until the next clear through the
update's verdict. The hand mutation campaign ``lock-count`` mutates these (see Hand mutation campaigns).

Each run simulates 33.6 ms, 4.2 million ``clk_core`` cycles. For the long stretch the driver holds one set of stamps
over a run of cycles (``frontend_driver.hold``), which presents the same inputs as that many single cycles but leaves
out the bench's two time steps between clock edges. In a trial of the bench alone, outside any recorded run, in the
simulator that the sign-off uses, the mono run took 726 s driven cycle by cycle and 507 s held, with the same log to
the picosecond. The runs are far over the 40 s that the sign-off allows all main runs together, and gate simulation repeats every main run
eight times, so they are extra runs, which the coverage and mutant checks take and the bench check, gate simulation
and a release do not.

Two ways had been tried before and do not serve:

* A start near the limit, deposited into the RTL's registers by modules that the bench binds into
  ``gsac_event_counter`` and ``gsac_lock_tracker``. It worked in RTL simulation, but the sign-off's design check
  refuses the binds, and its mutant runs simulate a flattened netlist whose registers have no names, so no start can
  be deposited there.
* A start from all ones, which the gate simulation also uses. ``counters_clear`` comes up set and clears the
  counters on the first edge.

2\ :sup:`32` events or drops on one anode, one a cycle, would take over 34 s of simulated time, a thousand times the
lock runs, and no run reaches the saturation of the event and drop counters.

Planted faults
--------------

For each of the five assertions of the partition and the nine of the top, a ``[[fault]]`` in the configuration of its level
plants one bug in a copy of the RTL and runs one bench run in the project's simulator (``make bench-run``). The
fault is caught when the run fails and prints that assertion's file and line. *Test cases* lists the
patches under *Planted faults*. In the whole sign-off runs anode-14 and top-12 of release 1.1, and anode-16 and top-14 of release 1.2, every fault was caught:
5 of 5 at the partition and 9 of 9 at the top.

Coverage and mutants
--------------------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic at each level. The
figures come from the whole sign-off runs anode-16 and top-14 of release 1.2 (run clean-05), the extra runs included.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All modules
     - Control logic
   * - ``gsac_anode``
     - 99.3% (299 of 301)
     - 98.8% (79 of 80)
     - 27 of 30
     - 20 of 20
   * - ``gadulka_sac``
     - 99.4% (1,054 of 1,060)
     - 98.9% (365 of 369)
     - 27 of 30
     - 19 of 20

In release 1.2's runs the top's survivors were the lock tracker's overflow, the drop counter's saturation, bit 15 of
the mass sum and bit 9 of the readout's count in flight; the partition's are the even bank's address bit 4, the
conversion's push flag without reset and FIFO entry 4 clocked on the falling edge, also listed below. Release 1.1's runs
anode-14 and top-12 gave 27 of 30 and 20 of 20 at the partition, and 26 of 30 and 19 of 20 at the top, with 1,051
of 1,057 lines and 364 of 368 branches.

Release 2.1's runs anode-20 and top-18 give 27 of 30 and 20 of 20 at the partition, and 27 of 30 and 19 of 20 at the
top with the same four survivors, at 1,069 of 1,075 lines and 370 of 374 branches of the top: the new lines of the
three mends are all covered, and the uncovered ones are those of release 2.0.

With the two lock overflow runs as an extra bench, run clean-11 (partition run anode-22, top run top-20) gives 27 of
30 and 20 of 20 at the partition, and 28 of 30 and 19 of 20 at the top. ``lock_overflow_mono`` catches the lock
tracker's survivor (bit 24 of the n0 sum stuck at 0), and the top's survivors are the drop counter's saturation, bit
15 of the mass sum and bit 9 of the readout's count in flight. The top's lines and branches stay at 1,069 of 1,075
and 370 of 374, since the main runs already reach every line that the lock runs reach. A release leaves the extra
runs out and counts the main runs alone: 27 of 30 (90.0%) and 19 of 20 at the top, 99.1% of the lines and 98.4% of
the branches. Each mutant that survives the main runs repeats the lock runs, so top-20's mutant check ended 2,965 s
and its coverage check 850 s after the start of the sign-off run (975 s and 381 s in release 1.2's top-14), beside a
``.ci/run`` on the same machine.

Release 1.0's runs anode-12 and top-10 gave the same mutant figures, with the top at 99.4% of 1,041 lines and 98.9%
of 362 branches. The top's draw holds the same five survivors as in release 1.0 and no mutant of the new logic (see
Per-anode disable).

These mutants survive, for the reasons given:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - top
     - a drop counter's saturation enable (``'~&count'`` stuck at 0 in anode 3's ``u_drop_count``)
     - 2\ :sup:`32` drops are out of reach (see Long counters)
   * - top
     - bit 15 of the unrounded mass sum inverted
     - the only later addition is the rounding constant 2\ :sup:`33`, whose bits 32 to 0 are zero, so no carry
       passes bit 15 and the rounded mass never changes
   * - top
     - a FIFO entry's stamp flag without reset
     - an entry is read only after it has been written since the reset
   * - top
     - bit 9 of the readout's count of words in flight
     - the count follows a fixed pipeline of about 8 words and never nears 512
   * - partition
     - bit 4 of the even bank's word address inverted
     - events, forwarding, clear and readout all use the same permuted address, so the spectrum read back is the same
   * - partition
     - the conversion's push flag in one stage without reset
     - any reset spans a clock edge (its minimum is 4 cycles with the clock running), and the flag clears on it
   * - partition
     - FIFO entry 4 clocked on the falling edge
     - the entry stores registered signals that hold the same value until the next rising edge, and it is never read
       and written in one cycle while the FIFO holds anything

Gate simulation
---------------

The sign-off runs every main run on the synthesized and the final netlist of each level, from three random starts
and from all ones. No netlist holds an assertion. The RTL that runs beside a netlist (the top at the partition level,
the partitions at the top) keeps its assertions, which the bench holds off until every domain has been reset once.
In runs anode-14 and top-12 (release 1.1) and anode-16 and top-14 (release 1.2) gate simulation passed every run at
both levels from three random starts and from all ones, on the ECO netlists.

What is not covered
-------------------

* The lock tracker's overflow is reached only by two extra runs, which gate simulation and a release's checks do not
  run, and the event and drop counters' saturation by no run (see Long counters).
* The faults run in the project's simulator, not in Verilator, which the sign-off's bench uses.
* The top's assertions have no labels and are named by file and line, as are the partition's by the project's
  simulator, so a change of line in the RTL needs the fault entries changed with it.
* The ingress's property that a push always finds an entry no longer holds and is not checked in its new form (no
  write into a full FIFO, no push lost while fewer than 15 wait).
* No netlist holds an assertion, so gate simulation checks each netlist at its ports alone.
* The sign-off's default mutant draw holds no mutant of the per-anode disable and one of the read-back. Both were
  mutated by hand in the project's simulator (``make hand-mutants``, see Hand mutation campaigns), an own check
  beside the sign-off, not one of its checks.
* The partition's bench does not run the disable tests, since they exercise the top's logic alone.
* *Gadulka-SAC interface* names the ``clk_axi`` edge on which ``s_axil_rvalid`` rises as the one whose masks a
  ``STATUS`` read shows, but the bench holds the design only to a switch between the first edge that sees
  ``s_axil_arvalid`` and that edge, so a read taken one edge early would still pass.

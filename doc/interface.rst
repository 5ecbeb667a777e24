Gadulka-SAC interface
=====================

This page specifies what you see at the ports and registers of Gadulka-SAC, fully enough to verify the block from outside.
The block accumulates time-of-flight spectra for four detector anodes at one time stamp per cycle per anode, corrects the
mass calibration against a lock mass between pushes, and returns the summed spectrum over a 64-bit valid/ready stream.
The plan and its derivations are in the *Gadulka-SAC specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
   * - ``clk_core``
     - 125 MHz (8.000 ns) in release 2.0; 115 MHz (8.695 ns) in release 1.4
     - acquisition, calibration, readout and the write side of the stream
   * - ``clk_axi``
     - 62.5 MHz (16.000 ns) in release 2.0; 57.5 MHz (17.39 ns) in release 1.4
     - ``clk_core`` divided by two outside the block, rising edges aligned with every other ``clk_core`` edge
   * - ``clk_host``
     - 100 MHz (10 ns)
     - asynchronous to both; only the stream's read side runs on it

Every reset is active low. Each clock must run while its reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - the four partitions (FIFOs, pipelines, banks' pipelines, push and commit counts), the working and active
       coefficients, the lock ratio and accumulators, the calibration-valid flag, the applied anode mask, the readout,
       the stream FIFO's pointers on both sides, every core-side status bit and counter
     - the bin counts in SRAM, the AXI-domain registers (``CTRL``, staging and pending sets, windows, lock settings),
       a word that the host side is offering and has not yet handed over
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - the AXI4-Lite slave and every AXI-domain register, so ``CTRL.ACQ_EN`` falls and acquisition stops,
       ``CTRL.ANODE_DIS`` returns to 0 and the pending set is cleared; a pending apply is cancelled, and no commit
       takes the pending set while the AXI domain is in reset (Coefficient sets)
     - everything else on ``clk_core``, the working set, ``CAL_VALID`` and ``LOCK_RATIO`` included, and everything
       on ``clk_host``
   * - ``rst_host_n``
     - 4 ``clk_host`` cycles
     - the host side of the stream and the stream FIFO's pointers on both sides; a readout in flight, up to the
       host's take of its last word, is aborted and ``STATUS.READOUT_ABORT`` is set (Aborted spectra)
     - everything else

The core and AXI resets are asserted and released on their own clock's rising edges (two-stage synchronizers without
asynchronous assertion), so every register that the AXI domain reads changes only on clock edges, reset included.
The host reset asserts asynchronously and releases through a two-stage synchronizer. Either ``rst_core_n`` or
``rst_host_n`` clears both pointer sets of the stream FIFO, and the FIFO stays in reset until both sides are released.

No port accepts a transfer while the logic behind it is in reset:

* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low while the AXI domain is in reset, including the
  two ``clk_axi`` cycles of synchronizer delay after ``rst_axi_n`` rises. ``s_axil_bvalid`` and ``s_axil_rvalid`` are low.
* Time stamps and pushes are ignored while the core domain is in reset, and are taken from the fourth rising edge of
  ``clk_core`` after ``rst_core_n`` rises. Those sampled earlier are not counted. The top leaves reset on the second
  edge, and the partitions two edges later.
* ``m_axis_tvalid`` is low while the host side is in reset.

While the core domain is in reset and the AXI domain is not, the slave answers SLVERR to every access of a core-side
register (marked *core* in the register map) and returns zero read data. ``COMMAND`` is one of them, so a command
written then is not carried out, and an APPLY does not copy the staging set into the pending set. Writes to
AXI-domain registers complete normally.

In ``test_mode`` each reset synchronizer passes its reset port straight through, so that shifting scan data through
synchronizer flops never resets the chains.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``tsN_valid`` (N = 0 to 3)
     - in
     - 1
     - ``clk_core``
     - west
     - a time stamp for anode N in this cycle
   * - ``tsN_time``
     - in
     - 22
     - ``clk_core``
     - west
     - push-relative time in samples (unsigned)
   * - ``push``
     - in
     - 1
     - ``clk_core``
     - west
     - one cycle per push; the stamps of the same cycle belong to the push that ends
   * - ``s_axil_*``
     - in/out
     - AXI4-Lite, 12-bit address, 32-bit data, no protection signals
     - ``clk_axi``
     - east
     - register access
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_host``
     - east
     - spectrum word: bin 2w in bits 31:0, bin 2w + 1 in bits 63:32
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - out, in, out
     - 1
     - ``clk_host``
     - east
     - valid/ready handshake; ``m_axis_tlast`` on the last word of a packet
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - west
     -
   * - ``clk_axi``, ``rst_axi_n``, ``clk_host``, ``rst_host_n``
     - in
     - 1
     -
     - east
     -
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - scan; both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - south
     - chains 0 to 7 are anode N's chains 2N and 2N + 1, chains 8 and 9 the top's ``clk_core`` registers,
       chain 10 its ``clk_axi`` registers and chain 11 its ``clk_host`` registers

Time stamps and mass
--------------------

A time stamp t is an unsigned 22-bit sample count from the push. The calibration maps it to mass in bin units,
m = a + b t + c t\ :sup:`2`, evaluated as m = a + t (b + c t) with these integer registers, all two's complement:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Register value
     - Meaning
     - Range
   * - a
     - A, signed 32-bit
     - a = A x 2\ :sup:`-20` bin
     - +/- 2,048 bins
   * - b
     - B, signed 32-bit
     - b = B x 2\ :sup:`-42` bin per sample
     - +/- 2\ :sup:`-11`
   * - c
     - C, signed 32-bit
     - c = C x 2\ :sup:`-64` bin per sample squared
     - +/- 2\ :sup:`-33`

The conversion is exact integer arithmetic:

* P = B + floor(C t / 2\ :sup:`22`)
* S = A x 2\ :sup:`22` + P t
* M = floor((S + 2\ :sup:`33`) / 2\ :sup:`34`)

M is the mass in bins with 8 fraction bits (Q11.8). The only rounding before the last step is the floor in P, which
is below 2\ :sup:`-42` in P and so below 2\ :sup:`-20` bin in m over the whole 22-bit time range. That is far below half
a weight step (2\ :sup:`-9` bin). The last step rounds half up to the weight grid of 2\ :sup:`-8` bin.

A stamp with 0 <= M < 524,032 (bin 2,046 plus its fraction) is accumulated. Others are discarded and counted in
``RANGE_N``. Bin i = M[18:8] and fraction f = M[7:0]. Bin i gains 255 - f and bin i + 1 gains f, so every accumulated
stamp adds exactly 255 to the spectrum. Both bins are updated even when f is zero. A count saturates at
2\ :sup:`32` - 1.

Acquisition
-----------

Acquisition runs while ``CTRL.ACQ_EN`` is set, the calibration is valid and no readout or clear is busy
(``STATUS.ACQ_ACTIVE``). The stamps of an anode that is disabled (Per-anode disable, below) are ignored before any
of the tests that follow. A stamp is accumulated when all of these hold:

* acquisition is active and the core domain is out of reset;
* the anode has seen a push since acquisition became active (before that, stamps are dropped, because they would be
  converted with a calibration that no push has committed);
* the anode's input FIFO has two free entries (a push always finds room);
* its mass is in range.

A stamp dropped for any of the first three reasons is counted in ``DROPS_N``. A stamp in the cycle of the first push
is dropped, because it belongs to the period before that push.

When a write clears ``CTRL.ACQ_EN``, the stamps sampled up to and including the write's edge (the ``clk_axi`` edge on
which its ``s_axil_bvalid`` rises) are still taken, and those sampled after it are dropped and counted.

Each push commits exactly one coefficient set. The stamps after a push are converted with the set of that push's
commit, which comes within 256 cycles of the push strobe. The front end leaves at least 256 cycles without stamps
after each push, so at full rate no stamp is dropped. A push strobe during that gap, or stamps that arrive before the
commit, are still handled exactly: the anode's FIFO holds them until the commit, and drops stamps once fewer than two
entries are free.
A push that finds the FIFO full waits for the next free entry, and stamps are dropped and counted while it waits,
because they belong behind it. Up to 15 pushes can wait so.

The throughput is one stamp per cycle on every anode at once, with no stall, for any ``FIFO_DEPTH`` from 16 to 64.

Per-anode disable
~~~~~~~~~~~~~~~~~

Set bit N of ``CTRL.ANODE_DIS`` to leave anode N out, for example when its TDC channel fails or turns noisy. A
disabled anode's stamps are ignored at the top. They are accumulated in no bin, count in none of ``EVENTS_N``,
``DROPS_N`` and ``RANGE_N``, and send no lock event, so lock tracking uses the enabled anodes alone. Its partition
still receives and echoes every push, so commits do not change. The bits reset to 0, which enables every anode.

The bits take effect at push boundaries. A push edge is the ``clk_core`` edge that samples ``push`` high at its pin.
The top keeps an applied mask, which loads ``CTRL.ANODE_DIS`` on every push edge and holds it until the next one. The
stamps sampled on a push edge belong to the push that ends and use the old mask, and the stamps from the next edge on
use the new one. Each anode therefore takes every push whole or not at all. ``CTRL`` takes a write on the
``clk_axi`` edge on which ``s_axil_bvalid`` rises, and the mask loads ``CTRL`` as it stood before the push edge. A
write whose ``s_axil_bvalid`` rises on the push edge itself waits for the following push edge. ``CTRL`` reads back
the value last written, and ``STATUS.DIS_APPLIED`` the applied mask (Reading the masks, below).

From the end of a core reset until the first push edge that the top takes, the mask loads ``CTRL.ANODE_DIS`` on
every ``clk_core`` edge. A stamp is then gated by ``CTRL.ANODE_DIS`` as it stood before the previous ``clk_core``
edge, so a write applies to the stamps sampled from the second ``clk_core`` edge after the one on which
``s_axil_bvalid`` rises.

A readout samples the applied mask when ``COMMAND.READOUT`` is accepted, as it stood just before the edge that
accepts it, so a readout accepted on a push edge keeps the old mask. Its spectrum holds exactly the anodes that
were enabled then. A disabled anode's bins are read and cleared with the others and add zero to every word, so the
counts that it gathered before it was disabled are discarded. An anode that is enabled again before the next readout
keeps the counts of every push for which it was enabled.

Reading the masks
~~~~~~~~~~~~~~~~~

From release 1.2 ``STATUS`` shows both masks, so you can see when a change has taken effect and which anodes a
spectrum holds. ``DIS_APPLIED`` (bits 16 to 13) is the applied mask, and ``DIS_READOUT`` (bits 20 to 17) the mask
that the last accepted readout sampled. A readout is accepted on the ``clk_core`` edge on which
``STATUS.READOUT_BUSY`` rises, and ``DIS_READOUT`` loads on that edge and holds until the next readout is accepted.
Both fields are read-only and reset to 0 by ``rst_core_n``, and ``rst_axi_n`` leaves them. After a core reset
``DIS_APPLIED`` follows ``CTRL.ANODE_DIS`` until the first push edge, as the applied mask does.

The slave takes a read's data on the ``clk_axi`` edge on which its ``s_axil_rvalid`` rises, so a ``STATUS`` read shows
both masks as they stood just before that edge. A push edge or a readout accepted on that edge shows in the next
read. The cases are listed in Requests that meet, Status masks and revision.

``ANODE_DIS`` shares byte 0 of ``CTRL`` with ``ACQ_EN`` and ``LOCK_EN``, so a write that changes one of them writes
all three. Write the whole byte, keeping the fields that you do not mean to change. Release 1.0 software, which
writes ``CTRL`` as a whole word with bits 7 to 4 at 0, therefore runs unchanged with every anode enabled.

Calibration and lock mass
-------------------------

Coefficient sets
~~~~~~~~~~~~~~~~

You write a set into ``STAGE_A``, ``STAGE_B`` and ``STAGE_C``. Nothing uses the staging set until you write
``COMMAND.APPLY``, which copies it into the pending set on the same ``clk_axi`` edge and sets
``STATUS.APPLY_PENDING``. Later writes to the staging registers do not change the pending set. The next commit
moves the pending set into the working set (``WORK_A``, ``WORK_B``, ``WORK_C``), resets the lock ratio to 1,
restarts the lock accumulation, sets ``STATUS.CAL_VALID`` and clears ``STATUS.APPLY_PENDING``. An APPLY that
meets a commit on one edge is taken by that commit, or by the next one, whole in either case.

The calibration is invalid after a core reset, and stays invalid until an applied set is committed. Stamps are
dropped and counted meanwhile. A core reset also cancels an apply that was pending, so you must write
``COMMAND.APPLY`` again after it (the pending registers keep their contents).

An AXI reset clears the pending set and cancels a pending apply. No commit takes the pending set on a ``clk_core``
edge while the AXI domain is in reset. A commit in that time that would take a pending apply commits without it.
The working and broadcast sets, ``CAL_VALID`` and ``LOCK_RATIO`` keep their values, and the apply is cancelled.
After an AXI reset the working set is therefore the one that was working before it, or the pending set if a commit
took it before the reset. Acquisition never converts with a set that the host did not load.

Commit
~~~~~~

The top counts push strobes and commits exactly once per push, oldest first. Each anode echoes a push once every stamp
before it has passed the lock-window test. The commit for a push is issued when all four anodes have echoed it and any
lock update that it closes has finished or has been ended (Lock-mass tracking). If the four echoes have not all
arrived ``COMMIT_TIMEOUT`` cycles after the push strobe, the push is committed at once with the last committed set
(an apply stays pending for a later commit), the lock update of that window is skipped, the accumulation restarts,
``TIMEOUT_COUNT`` counts and ``STATUS.COMMIT_TIMEOUT`` is set. An echo that arrives after its push was committed by
time-out causes no second commit.

If the next push strobe arrives before a window's commit, the window's update is abandoned, whether it has started
or not, so that commits never fall behind pushes that come closer than the 256-cycle gap. Its push is committed with
the last committed set and counted as a rejected window, unless the time-out commits it first. As for any window that
passes step 1, ``LOCK_MONO`` and ``LOCK_M1`` show its centroids.

``COMMIT_LATENCY`` holds the cycles from the ``clk_core`` edge that samples a push at its pin to the commit leaving the
top, and ``COMMIT_LATENCY_MAX`` its largest value since ``COMMAND.CLEAR_COUNTERS``. With the default settings every commit, lock update included, comes within 256 cycles.

Lock-mass tracking
~~~~~~~~~~~~~~~~~~

Each anode sends the top every accumulated stamp whose mass M lies in [``MONO_LO``, ``M1_HI``]. While ``CTRL.LOCK_EN``
is set, the top accumulates, over ``LOCK_PUSHES`` pushes (a window), the count n0 and mass sum s0 of the stamps in
[``MONO_LO``, ``MONO_HI``] (monoisotopic peak) and n1, s1 of those in [``M1_LO``, ``M1_HI``] (M+1 peak), both windows
inclusive. A stamp in both windows counts in both. A window counts the pushes since the last commit that took an
applied set, was forced by time-out, closed a window or came while ``CTRL.LOCK_EN`` was clear, and holds only the lock
events taken while ``LOCK_EN`` was set. A window closes when all four anodes have echoed its last push. The update then
runs, and unless an APPLY ends it (below), the commit of that push carries its result:

#. Reject if n0 < ``MIN_COUNT``, n0 = 0, n1 = 0, or a count passed 2\ :sup:`24` - 1.
#. Centroids in Q11.16: c0 = floor(s0 x 2\ :sup:`8` / n0), c1 = floor(s1 x 2\ :sup:`8` / n1).
#. Reject unless ``SPACING_MIN`` <= c1 - c0 <= ``SPACING_MAX``.
#. Reject unless ``RATIO_MIN`` x n0 <= n1 x 2\ :sup:`15` <= ``RATIO_MAX`` x n0.
#. q = floor(``LOCK_REF`` x 2\ :sup:`30` / c0), in UQ2.30. Reject if c0 = 0 or q >= 2\ :sup:`32`.
#. Q' = floor(Q x q / 2\ :sup:`30`), the total ratio since the last applied set. Reject if Q' >= 2\ :sup:`32`.
#. k = floor(sqrt(Q' x 2\ :sup:`30`)), so k / 2\ :sup:`30` is the square root of Q' / 2\ :sup:`30`.
#. b' = floor(B0 x k / 2\ :sup:`30`) and c' = floor(C0 x Q' / 2\ :sup:`30`), from the working set's B0 and C0.
   Reject if b' or c' does not fit 32 bits.
#. Commit a = A0, b', c', and keep Q = Q'.

A rejected window commits the set unchanged, counts in ``REJECT_COUNT`` and sets ``STATUS.LOCK_REJECT``. An accepted
one counts in ``UPDATE_COUNT``. Because b' and c' always scale the host's own B0 and C0 by the total ratio, the
rounding of one update never carries into the next, and b and c cannot drift apart over many updates. With
``CTRL.LOCK_EN`` clear, nothing is accumulated and every commit carries the last committed set, unless it takes an
applied set.

The windows ``MONO_LO`` to ``M1_HI`` apply to each stamp as it is tested. A change to ``LOCK_REF``, ``SPACING_MIN``,
``SPACING_MAX``, ``RATIO_MIN``, ``RATIO_MAX`` or ``MIN_COUNT`` between the push edge that closes a window and its
commit may or may not be used by that update.

An APPLY that is pending when a window closes, or that is written while its update runs, ends the update. The commit
then takes the applied set, neither ``UPDATE_COUNT`` nor ``REJECT_COUNT`` counts, and ``LOCK_MONO`` and ``LOCK_M1``
may or may not show that window's centroids.

Readout and clear
-----------------

``COMMAND.READOUT`` starts a read-and-clear of the whole spectrum and ``COMMAND.CLEAR`` a clear without stream. A
readout or clear is accepted, and ``STATUS.READOUT_BUSY`` or ``STATUS.CLEAR_BUSY`` rises, on the second ``clk_core``
edge after the ``COMMAND`` write's edge, which makes acquisition inactive. The stamps sampled after that edge are
dropped and counted. The banks are entered only once every anode's pipeline holds no stamp. Then word w of every
anode (bins 2w and 2w + 1), w = 0 to 1,023 in order, is read and cleared in lockstep. The four values of each bin are
summed over the anodes enabled when the readout was accepted, saturating at 2\ :sup:`32` - 1, and word w is sent
as ``m_axis_tdata`` = {bin 2w + 1, bin 2w}. A spectrum is one packet of 1,024 words, with ``m_axis_tlast`` on word
1,023.

The SRAM holds no defined value after power-up, and no reset clears it. Write ``COMMAND.CLEAR`` once before the
first acquisition.

A readout issues a word only while the words written to the stream FIFO and not yet taken by the host, plus those on
their way to it, stay below 512. The count includes the words that the host side has read ahead into its output
registers. Holding ``m_axis_tready`` low for any time therefore loses nothing.

A READOUT or CLEAR that arrives while a readout or clear is busy is ignored and sets ``STATUS.COMMAND_IGNORED``.
APPLY and CLEAR_COUNTERS act as at any other time. If ``CTRL.ACQ_EN`` is 1 while a readout or clear runs,
acquisition resumes when it ends, and ``STATUS.ENABLE_PENDING`` is set meanwhile.

Aborted spectra
~~~~~~~~~~~~~~~

A readout is in flight from the edge on which it is accepted until the host has taken its last word, the one with
``m_axis_tlast``. A ``rst_host_n`` while a readout is in flight aborts it. The core stops issuing words and sets
``STATUS.READOUT_ABORT``, also when ``READOUT_BUSY`` has already fallen and words are still in the stream FIFO or in
the host side's output registers. The bins that the core has not yet read keep their counts. The words that it has
read from the banks and the host has not taken are lost, and their bins are already cleared.

The core learns of the host's takes through a synchronizer, so a ``rst_host_n`` that comes within 8 ``clk_core``
cycles after the host took the last word may or may not set ``READOUT_ABORT``. The spectrum is then complete either
way.

A ``rst_core_n`` alone during a readout also stops it. The host side then keeps a word that it is offering until the
host takes it, so no word is withdrawn without a handshake. If a packet is open (some of its words were taken and not
its last), the host side ends it with a closing word of zero data and ``m_axis_tlast`` high. If that closing word would
make the packet exactly 1,024 words long, a zero word without ``m_axis_tlast`` goes first. A packet whose length is not
1,024 words is therefore an aborted spectrum.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two or more stamps of one anode on one bin, at any distance
     - every count is added; the bank forwards the last three results
   * - stamps of several anodes on one bin
     - each anode has its own banks; the readout sums them
   * - a readout and acquisition
     - the readout makes acquisition inactive and waits until no stamp is in any pipeline; stamps meanwhile are dropped
       and counted
   * - a push and a full FIFO
     - the push always gets an entry; a stamp needs two free entries
   * - a push and a stamp in one cycle
     - one FIFO entry carries both, and the stamp still needs two free entries; the stamp belongs to the push that
       ends
   * - an APPLY and a commit on one edge
     - the commit takes the whole pending set, or the next commit does
   * - an APPLY pending when a window closes, or written while its update runs
     - the commit takes the applied set; neither ``UPDATE_COUNT`` nor ``REJECT_COUNT`` counts; ``LOCK_MONO`` and
       ``LOCK_M1`` may or may not show that window's centroids
   * - the next push strobe before a window's commit
     - the update is abandoned, started or not, and its push is committed with the last committed set and counted
       in ``REJECT_COUNT``, unless the time-out commits it first
   * - a lock setting changed between the push edge that closes a window and its commit
     - ``LOCK_REF``, ``SPACING_MIN``, ``SPACING_MAX``, ``RATIO_MIN``, ``RATIO_MAX`` and ``MIN_COUNT`` may or may
       not be used by that update; the windows apply to each stamp as it is tested
   * - a staging write after APPLY
     - no effect on the pending set
   * - ``rst_axi_n`` while an APPLY is pending
     - either a commit takes the pending set before the AXI domain enters reset, or the reset cancels the apply and
       the working and broadcast sets, ``CAL_VALID`` and ``LOCK_RATIO`` keep their values; no commit takes the
       cleared pending set; if the apply had ended a lock update, that window may count in ``REJECT_COUNT``
   * - an AXI write and read of one register in one cycle
     - the slave serves the write first
   * - a READOUT or CLEAR while a readout or clear is busy
     - ignored, ``STATUS.COMMAND_IGNORED`` set; APPLY and CLEAR_COUNTERS act as at any other time
   * - ``CTRL.ACQ_EN`` at 1 during a readout or clear
     - acquisition resumes when it ends (``STATUS.ENABLE_PENDING``)
   * - ``COMMAND.READOUT`` and ``COMMAND.CLEAR`` in one write
     - the readout runs; the clear is ignored and sets ``STATUS.COMMAND_IGNORED``
   * - a readout requested while ``rst_host_n`` holds the stream FIFO in reset
     - it waits, with acquisition inactive, until the FIFO leaves reset
   * - ``rst_host_n`` after ``READOUT_BUSY`` has fallen, before the host has taken the word with ``m_axis_tlast``
     - the readout is aborted and ``STATUS.READOUT_ABORT`` is set; the words not taken are lost, and their bins
       are already cleared
   * - ``rst_host_n`` within 8 ``clk_core`` cycles after the host took the last word
     - ``STATUS.READOUT_ABORT`` may or may not be set; the host has the whole spectrum
   * - a ``COMMAND`` write or read while the core is in reset and the AXI domain is not
     - SLVERR, with zero read data; the command is not carried out, and an APPLY does not copy the staging set
   * - a counter increment and ``COMMAND.CLEAR_COUNTERS`` in one cycle
     - the counter clears; the increment is lost

Anode disable
~~~~~~~~~~~~~

A push edge is the ``clk_core`` edge that samples ``push`` high at its pin, and a write's edge is the ``clk_axi``
edge on which its ``s_axil_bvalid`` rises.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``CTRL.ANODE_DIS`` written between two push edges
     - ``CTRL`` reads the new value from the write's edge on. The stamps up to and including those of the next push
       edge keep the old mask, and the new mask applies from the stamp after it. Each anode's bins, ``EVENTS_N``,
       ``DROPS_N`` and ``RANGE_N`` gain every push whole or not at all.
   * - a write's edge on a push edge
     - the mask loads the value from before the write, so the push that starts keeps the old mask and the new value
       applies from the following push edge
   * - stamps and a push on one edge, with a new ``ANODE_DIS`` written before that edge
     - the stamps of that edge belong to the push that ends and use the old mask on every anode; the stamps of the
       next edge use the new one
   * - ``ANODE_DIS`` changed during a readout
     - the readout keeps the mask that it sampled when it was accepted, for all 1,024 words, and clears every
       anode's bins; the change applies to the stamps after the next push edge as usual, which are dropped while the
       readout runs and counted in ``DROPS_N`` for the enabled anodes alone
   * - ``ANODE_DIS`` changed during a clear
     - the clear clears every bin of all four anodes; the change applies at the next push edge
   * - ``ANODE_DIS`` changed during a lock update
     - the update uses the window that closed, whose sums hold, push by push, the lock events of the anodes enabled
       for that push; the change applies from the next push edge, so a window that spans it mixes the anode sets of
       its pushes; commits are unchanged
   * - all four anodes disabled
     - no stamp reaches a partition, and every ``EVENTS_N``, ``DROPS_N`` and ``RANGE_N`` holds its value;
       ``PUSH_COUNT`` and ``COMMIT_COUNT`` count every push; with ``CTRL.LOCK_EN`` set every window is rejected at
       step 1 (n1 = 0), so ``REJECT_COUNT`` counts, ``STATUS.LOCK_REJECT`` is set and each commit carries the last
       committed set; a readout accepted then sends 1,024 zero words, ``m_axis_tlast`` on the last, and clears every
       bin
   * - ``rst_axi_n`` alone
     - ``CTRL`` reads 0; the applied mask keeps its value until the next push edge and loads 0 there, so the anodes
       disabled before the reset count nowhere up to and including that edge's stamps; after it every anode's stamps
       count in ``DROPS_N`` while ``CTRL.ACQ_EN`` is clear
   * - ``rst_core_n`` alone
     - ``CTRL`` keeps its value and answers OKAY throughout; the mask is 0 in the reset and then follows ``CTRL`` on
       every edge until the first push edge, so a disabled anode's ``DROPS_N`` stays 0 while the enabled anodes'
       stamps before the first push count in theirs; every counter starts from 0 and the bins keep their counts
   * - a ``CTRL`` write in the first cycle that the slave accepts after ``rst_axi_n``
     - taken as at any other time; the mask loads it at the next push edge; a ``CTRL`` read there returns 0
   * - a ``CTRL`` write in the first ``clk_axi`` cycle after ``rst_core_n``, or during it
     - OKAY; before the first push edge the mask follows it, and the stamps sampled from the second ``clk_core``
       edge after the write's edge use it (a write during the reset applies from the first stamp taken)
   * - release 1.0 software's whole-word ``CTRL`` writes, bits 7 to 4 at 0
     - every anode counts as in release 1.0; ``CTRL`` reads 0 after reset, and bits 7 to 4 read 0
   * - a write to any register other than ``CTRL``
     - ``CTRL.ANODE_DIS`` and the applied mask keep their values
   * - a ``CTRL`` write with ``s_axil_wstrb[0]`` clear
     - ``CTRL`` is unchanged

Status masks and revision
~~~~~~~~~~~~~~~~~~~~~~~~~

A read's edge is the ``clk_axi`` edge on which its ``s_axil_rvalid`` rises, where the slave takes its data.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a push edge that loads a new mask on a ``STATUS`` read's edge
     - the read returns the old ``DIS_APPLIED``, and the next read the new one
   * - a readout accepted on a ``STATUS`` read's edge
     - the read returns the old ``DIS_READOUT``, and the next read the new one
   * - ``rst_core_n`` alone
     - a ``STATUS`` read answers SLVERR with zero data during the reset, while ``REVISION`` answers OKAY; the first
       ``STATUS`` read that answers OKAY after the release shows ``DIS_READOUT`` = 0 and ``DIS_APPLIED`` equal to
       ``CTRL.ANODE_DIS``, because until the first push edge the applied mask follows ``CTRL``, which ``rst_core_n``
       does not reset
   * - ``rst_axi_n`` alone
     - ``CTRL.ANODE_DIS`` reads 0, and ``DIS_APPLIED`` and ``DIS_READOUT`` keep their values; ``DIS_APPLIED``
       changes at the next push edge, or follows ``CTRL`` to 0 on the next ``clk_core`` edge if no push edge has
       come since the last core reset; ``DIS_READOUT`` changes at the next accepted readout
   * - a ``STATUS`` write with bits 20 to 13 set
     - OKAY; ``DIS_APPLIED`` and ``DIS_READOUT`` are unchanged, and only the sticky bits written as 1 clear
   * - a write to ``REVISION``
     - SLVERR; ``REVISION`` is unchanged

AXI4-Lite
---------

The slave takes one transaction at a time. A write needs the address and data channels; they may come in either order
or together. Byte strobes apply to read-write registers. A write to ``COMMAND`` or ``STATUS`` takes the whole word
whatever its byte strobes. Address bits 1:0 are ignored. A read and a write that are both waiting are served write
first. Responses are OKAY, or SLVERR for an unmapped address, a write to a read-only register, and any access of a
core-side register while the core is in reset. Read data of an SLVERR is zero.

Register map
------------

Unlisted bits read as zero. *core* registers live in the ``clk_core`` domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - axi
     - 0x47534143
     - identification ("GSAC")
   * - 0x004
     - ``CTRL``
     - RW
     - axi
     - 0
     - 0 ``ACQ_EN``, 1 ``LOCK_EN``, 7:4 ``ANODE_DIS`` (see ``CTRL`` below)
   * - 0x008
     - ``COMMAND``
     - WO (reads 0)
     - core
     -
     - write 1 to start: 0 ``READOUT``, 1 ``CLEAR``, 2 ``APPLY``, 3 ``CLEAR_COUNTERS``
   * - 0x00C
     - ``STATUS``
     - RO, bits 8 to 12 write 1 to clear
     - core
     - 0
     - 0 ``ACQ_ACTIVE``, 1 ``ENABLE_PENDING``, 2 ``READOUT_BUSY``, 3 ``CLEAR_BUSY``, 4 ``CAL_VALID``,
       5 ``APPLY_PENDING``, 6 ``ALL_IDLE``, 7 ``LOCK_BUSY``; sticky: 8 ``COMMIT_TIMEOUT``, 9 ``READOUT_ABORT``,
       10 ``LOCK_REJECT``, 11 ``LOCK_OVERFLOW``, 12 ``COMMAND_IGNORED``; masks: 16:13 ``DIS_APPLIED``,
       20:17 ``DIS_READOUT`` (see ``STATUS`` below)
   * - 0x010, 0x014, 0x018
     - ``STAGE_A``, ``STAGE_B``, ``STAGE_C``
     - RW
     - axi
     - 0
     - staging coefficients A, B, C
   * - 0x020, 0x024, 0x028
     - ``WORK_A``, ``WORK_B``, ``WORK_C``
     - RO
     - core
     - 0
     - working set A0, B0, C0 (the last applied set)
   * - 0x02C, 0x030
     - ``ACTIVE_B``, ``ACTIVE_C``
     - RO
     - core
     - 0
     - b and c of the last commit (the corrected ones)
   * - 0x034
     - ``LOCK_RATIO``
     - RO
     - core
     - 0x40000000
     - total ratio Q, UQ2.30
   * - 0x038
     - ``REVISION``
     - RO
     - axi
     - 0x00010003
     - revision of the function, major in 31:16 and minor in 15:0
   * - 0x040, 0x044
     - ``MONO_LO``, ``MONO_HI``
     - RW
     - axi
     - 0
     - bits 18:0, monoisotopic window, Q11.8
   * - 0x048, 0x04C
     - ``M1_LO``, ``M1_HI``
     - RW
     - axi
     - 0
     - bits 18:0, M+1 window, Q11.8
   * - 0x050
     - ``LOCK_REF``
     - RW
     - axi
     - 0
     - bits 26:0, reference mass of the monoisotopic peak, Q11.16
   * - 0x054, 0x058
     - ``SPACING_MIN``, ``SPACING_MAX``
     - RW
     - axi
     - 0
     - bits 26:0, centroid spacing bounds, Q11.16
   * - 0x05C, 0x060
     - ``RATIO_MIN``, ``RATIO_MAX``
     - RW
     - axi
     - 0
     - bits 15:0, bounds of n1 / n0, UQ1.15
   * - 0x064
     - ``LOCK_PUSHES``
     - RW
     - axi
     - 1
     - bits 15:0, pushes per lock window (0 acts as 1)
   * - 0x068
     - ``MIN_COUNT``
     - RW
     - axi
     - 1
     - bits 23:0, least n0 for an update
   * - 0x06C
     - ``COMMIT_TIMEOUT``
     - RW
     - axi
     - 64
     - bits 7:0, cycles from push strobe to a forced commit (0 acts as 1)
   * - 0x070, 0x074
     - ``LOCK_MONO``, ``LOCK_M1``
     - RO
     - core
     - 0
     - centroids c0, c1 of the last window that reached step 2, Q11.16
   * - 0x078
     - ``COMMIT_LATENCY``
     - RO
     - core
     - 0
     - cycles from the last push strobe to its commit
   * - 0x07C
     - ``COMMIT_LATENCY_MAX``
     - RO
     - core
     - 0
     - largest ``COMMIT_LATENCY`` since ``CLEAR_COUNTERS``
   * - 0x080 to 0x090
     - ``PUSH_COUNT``, ``COMMIT_COUNT``, ``UPDATE_COUNT``, ``REJECT_COUNT``, ``TIMEOUT_COUNT``
     - RO
     - core
     - 0
     - event counters, 32-bit, saturating
   * - 0x0A0 + 0x10 N
     - ``EVENTS_N``
     - RO
     - core
     - 0
     - stamps of anode N accumulated
   * - 0x0A4 + 0x10 N
     - ``DROPS_N``
     - RO
     - core
     - 0
     - stamps of anode N dropped before conversion
   * - 0x0A8 + 0x10 N
     - ``RANGE_N``
     - RO
     - core
     - 0
     - stamps of anode N out of mass range

Every counter saturates at 2\ :sup:`32` - 1 and is cleared by ``COMMAND.CLEAR_COUNTERS`` and by ``rst_core_n``.

CTRL
~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Domain
     - Meaning
   * - 0
     - ``ACQ_EN``
     - RW
     - 0
     - axi
     - acquisition enable
   * - 1
     - ``LOCK_EN``
     - RW
     - 0
     - axi
     - lock-mass tracking enable
   * - 3:2
     -
     - RO
     - 0
     -
     - reserved, read as 0
   * - 7:4
     - ``ANODE_DIS[3:0]``
     - RW
     - 0
     - axi
     - bit 4 + N leaves anode N out from the next push edge (Per-anode disable)
   * - 31:8
     -
     - RO
     - 0
     -
     - reserved, read as 0

STATUS
~~~~~~

Every field is in the ``clk_core`` domain and resets to 0 with ``rst_core_n``. A write to ``STATUS`` clears the sticky
bits that it writes as 1 and changes no other bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``ACQ_ACTIVE``
     - RO
     - 0
     - acquisition is active (Acquisition)
   * - 1
     - ``ENABLE_PENDING``
     - RO
     - 0
     - ``CTRL.ACQ_EN`` is 1 while a readout or clear runs; acquisition resumes when it ends
   * - 2
     - ``READOUT_BUSY``
     - RO
     - 0
     - a readout runs in the core, from its acceptance until its last word is written into the stream FIFO, which
       can be before the host has that word
   * - 3
     - ``CLEAR_BUSY``
     - RO
     - 0
     - a clear runs
   * - 4
     - ``CAL_VALID``
     - RO
     - 0
     - an applied set has been committed since the core reset
   * - 5
     - ``APPLY_PENDING``
     - RO
     - 0
     - an applied set waits for its commit
   * - 6
     - ``ALL_IDLE``
     - RO
     - 0
     - no anode's pipeline holds a stamp
   * - 7
     - ``LOCK_BUSY``
     - RO
     - 0
     - a lock update runs
   * - 8
     - ``COMMIT_TIMEOUT``
     - sticky, write 1 to clear
     - 0
     - a push was committed by time-out
   * - 9
     - ``READOUT_ABORT``
     - sticky, write 1 to clear
     - 0
     - a ``rst_host_n`` came while a readout was in flight, up to the host's take of its last word, also after
       ``READOUT_BUSY`` fell (Aborted spectra)
   * - 10
     - ``LOCK_REJECT``
     - sticky, write 1 to clear
     - 0
     - a lock window was rejected
   * - 11
     - ``LOCK_OVERFLOW``
     - sticky, write 1 to clear
     - 0
     - a lock count passed 2\ :sup:`24` - 1
   * - 12
     - ``COMMAND_IGNORED``
     - sticky, write 1 to clear
     - 0
     - a ``READOUT`` or ``CLEAR`` came while a readout or clear was busy, or ``CLEAR`` came with ``READOUT`` in one
       write
   * - 16:13
     - ``DIS_APPLIED[3:0]``
     - RO
     - 0
     - the applied disable mask, bit 13 + N for anode N (Reading the masks)
   * - 20:17
     - ``DIS_READOUT[3:0]``
     - RO
     - 0
     - the mask that the last accepted readout sampled, bit 17 + N for anode N
   * - 31:21
     -
     - RO
     - 0
     - reserved, read as 0

Reference model
===============

The reference model (``model/gsac_model.py``) is a transaction-level Python model of Gadulka-SAC, written from
*Gadulka-SAC interface* and not from the RTL. It computes exactly what the block shows at its ports and registers:
the conversion of every stamp to mass, the split between two bins, the 32-bit saturating bins of each anode, the summed
readout, the coefficient sets and their commit, the lock-mass update with every reject condition, the per-anode
disable, the counters and the STATUS bits that do not depend on timing. All arithmetic is on Python integers, whose
``//`` and ``>>`` floor on negative numbers as the conversion and the update require. It needs Python 3.11 and its
standard library, and pytest for its own tests.

Using the model
---------------

The class ``GadulkaSac`` takes one event per call, in the order in which the block sees them.

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``write_register(offset, data, strobe)``
     - AXI4-Lite write, returns 0 (OKAY) or 2 (SLVERR); a ``COMMAND`` write runs its command at once, and answers
       SLVERR while the core is in reset
   * - ``read_register(offset)``
     - AXI4-Lite read, returns (data, response)
   * - ``stamp(anode, time)``
     - one stamp, returns ``accumulated``, ``dropped``, ``range``, ``disabled`` (its anode is left out) or
       ``ignored`` (core in reset)
   * - ``push()``
     - a push strobe and its commit, with the lock update when it closes a window; returns the update or None
   * - ``cycle(times, push)``
     - one ``clk_core`` cycle: a time or None for each anode, then the push, so the stamps belong to the period that
       the push ends
   * - ``readout()``, ``clear()``
     - read and clear every bin, returning 1,024 (even, odd) pairs, or clear without a stream
   * - ``set_core_reset(asserted)``, ``reset_axi()``, ``reset()``
     - the resets, with what each clears and leaves

A commit happens inside ``push()``, so the model stands for a block whose commit arrives before the next stamp that it
converts. The front end leaves 256 cycles without stamps after each push to make that true. ``push(timeout=True)``
stands for a commit forced by ``COMMIT_TIMEOUT``, for a testbench that has seen one.

``CTRL.ANODE_DIS`` is kept with the other AXI-domain registers, and the applied mask (``applied_mask``) with the core
domain. ``push()`` loads the mask from ``CTRL`` before its commit, so the stamps given before it in one ``cycle()``
use the old mask and those after it the new one. After ``reset()`` or ``set_core_reset(False)`` the mask follows
``CTRL`` (``mask_follows``) until the first ``push()``. The property ``disabled`` gives the mask that gates a stamp
now, and ``STATUS`` shows it as ``DIS_APPLIED``. ``readout()`` sums the anodes that ``disabled`` leaves in when it is
called, keeps that mask for ``DIS_READOUT`` (``readout_mask``) and clears all four, and ``clear()`` clears all four.
``disable_bits(*anodes)`` gives the ``CTRL`` field that leaves the given anodes out.

The module also holds the helpers that the case generator uses: ``convert`` and ``split``, ``lock_update`` (steps 1 to
9 on given sums), ``encode_coefficients(a, b, c)`` for a law m = a + b t + c t\ :sup:`2` in bins and samples,
``flight_law(offset, gain)`` for m = ((t - offset) / gain)\ :sup:`2`, ``mass_code``, ``centroid_code`` and
``ratio_code`` for the window, reference and ratio registers, and ``time_for_mass``, which finds the time that gives an
exact mass code under a set.

Running
-------

You run the model's tests and regenerate the cases from the project's root::

   python3 -m pytest model -q
   python3 tests/cases/gen_cases.py            # writes tests/cases/*.scn
   python3 tests/cases/gen_cases.py --check    # fails when a committed case differs

The generator writes the same bytes on every run. It uses its own random sequence, so the cases do not change with the
Python version. The tests replay every committed case on a fresh model and fail on a mismatch, and they run the
generator's check, so a change to the model that moves any expected value fails until you regenerate the cases.

Test cases
----------

Each case is a file ``tests/cases/NAME.scn`` that the top-level testbench plays with ``+case=tests/cases/NAME.scn``.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Cycles
   * - ``workload``
     - every anode at one stamp per cycle for 3,600 cycles in three lock windows, with the time axis stretched by
       120 ppm; three updates are accepted; the summed spectrum, counters and coefficient registers after each update;
       the testbench measures its figures in this run
     - 7,800
   * - ``hazards``
     - one bin back to back and at distances 1 to 5 on one anode and on four, neighbours i and i + 1, bank words
       shared by bins 2w - 1, 2w and 2w + 1, the macro boundary at bins 1023 and 1024, bins 0, 1, 2045, 2046, the
       mass codes 524,031 and 524,032, negative masses and the largest time
     - 3,400
   * - ``coef_sets``
     - staging writes without APPLY, APPLY then commit, staging writes after APPLY and before the commit (before and
       after the push strobe), two APPLY writes before one commit; stamps in every period show which set converted them
     - 5,000
   * - ``prepush``
     - stamps with acquisition disabled, with the calibration invalid, before and in the cycle of the first push, after
       a disable and enable, after a readout and after a clear
     - 7,200
   * - ``lock_drift``
     - 200 accepted updates with ``LOCK_PUSHES`` = 1, the time axis stretching by 1.5 ppm a window; every update is
       checked through ``ACTIVE_B``, ``ACTIVE_C``, ``LOCK_RATIO``, ``LOCK_MONO`` and ``LOCK_M1``
     - 53,000
   * - ``lock_reject``
     - every reject condition of the update and each bound that is inclusive, window edges, overlapping windows, q
       exactly 2\ :sup:`32`, a total ratio past 2\ :sup:`32`, c' past 32 bits with a negative B0, a window of three
       pushes, ``LOCK_PUSHES`` = 0, and the sticky ``LOCK_REJECT`` bit
     - 9,600
   * - ``axi_map``
     - reset value of every register, the bits that each RW register keeps, SLVERR for unmapped addresses and for
       writes to RO registers, commits of pushes with nothing loaded, and ``CLEAR_COUNTERS``
     - 4,200
   * - ``anode_dis_legacy``
     - release 1.0's register sequence with ``CTRL`` written as whole words, two lock windows that pass
       ``MIN_COUNT`` only with all four anodes, a burst and a readout
     - 4,200
   * - ``anode_dis_writes``
     - every other register written with bits 7 to 4 at 1 with no anode disabled, and at 0 with anodes 1 and 3
       disabled, then stamps on every anode
     - 4,600
   * - ``anode_dis_push``
     - six pushes with ``CTRL.ANODE_DIS`` changed within each, one by two writes, stamps in the push cycle and the
       cycle after, masses out of range, each stamp on a bin of its own
     - 4,900
   * - ``anode_dis_readout``
     - anode 2 disabled in mid-acquisition, a readout without it, a second that shows its bins were cleared, a third
       with anodes 0, 1 and 3 left out, and drops before a push on the enabled anodes alone
     - 7,200
   * - ``anode_dis_all``
     - every anode disabled over three lock windows with bursts and masses out of range, then a readout after they
       are enabled again
     - 5,100
   * - ``anode_dis_lock``
     - lock windows over the enabled anodes, ``CTRL.ANODE_DIS`` written while an update runs, and stamps that wait
       for that update's commit
     - 4,200

The cycle counts are estimates, with about 8 ``clk_core`` cycles for each register access, 200 for each wait for a
commit, and 1,100 for each readout or clear. Two limits are not reached by any short run, and no case tests them: a bin
or a summed bin saturating at 2\ :sup:`32` - 1 needs about 16.8 million stamps on one bin, and a lock count passing
2\ :sup:`24` - 1 needs as many in one window. The model's own tests cover both by presetting its state. The case format
has no byte strobes and no reset commands, so the model's strobe handling and its core reset (SLVERR from core
registers, ``COMMAND`` among them, stamps ignored, bins kept, the mask following ``CTRL``) are covered only by its own tests and by the
testbench's directed tests.

In ``lock_drift`` the update rescales b by the square root of the total ratio Q and c by Q, which corrects a stretch of
the time axis exactly only for the c t\ :sup:`2` term. The offset a and the b t term leave a small residue, so the lock
centroid settles within three windows and then trails the drift by about 0.003 bin. The generator checks that every
update is accepted, that every committed set equals (A0, floor(B0 k / 2\ :sup:`30`), floor(C0 Q / 2\ :sup:`30`)) with
k = isqrt(Q x 2\ :sup:`30`), and that the centroid stays within 0.01 bin of ``LOCK_REF`` from the fourth window on.

Case files
----------

The case files follow *Test cases* (section *Scenario format*). The generator uses every command of that format. It
places stamps at exact mass codes with explicit ``cycle`` lines, and it draws the workload's peaks and background with
``burst``, whose stamp generator the model reproduces bit for bit. Burst seeds stay between 1 and 9. After each push a
case waits with ``wait_commit`` before the next stamp or the next read of a committed register. Two cases put a few
stamps right after a push on purpose: ``anode_dis_push`` in the cycle after it, where the commit carries the same
set, and ``anode_dis_lock`` while the lock update runs. Those stamps wait in the FIFO for the commit, so they are
converted with the set that ``push()`` has already committed in the model. A case leaves two idle cycles between a
``CTRL`` write and the next push, because a write that lands on the push edge itself applies only at the following
push (*Gadulka-SAC interface*, Anode disable), and the model does not time it. Reads of ``STATUS`` carry the mask
0x1FFF31, which leaves out ``ENABLE_PENDING``, ``READOUT_BUSY``, ``CLEAR_BUSY``, ``ALL_IDLE`` and ``LOCK_BUSY``. It
was 0x1F31 before release 1.2 and now keeps ``DIS_APPLIED`` and ``DIS_READOUT`` (bits 20 to 13), because they change
only at ``CTRL`` writes, pushes and accepted readouts, which a case gives in the order that the model follows. Reads
of ``COMMIT_LATENCY`` and ``COMMIT_LATENCY_MAX`` carry the mask 0 except right after reset.

Choices where the specification is silent
-----------------------------------------

The model settles these points as follows. The cases avoid every point marked *avoided*, so that they hold whichever
way the RTL settles it.

.. list-table::
   :header-rows: 1

   * - Point
     - Model
     - Cases
   * - ``COMMIT_TIMEOUT`` at its reset value of 64 cycles
     - not modelled, since a lock update of about 140 cycles would time out
     - lock cases write 255
   * - stamps while ``CTRL.ACQ_EN`` is clear or the calibration is invalid
     - dropped and counted in ``DROPS_N``
     - tested
   * - commit with ``CTRL.LOCK_EN`` clear
     - carries the working set (A0, B0, C0), Q is kept
     - avoided after an update
   * - commit of a rejected window or a timed-out commit
     - carries the last committed a, b and c, Q is kept
     - rejected tested
   * - APPLY pending at the push that closes a window
     - the apply wins, the update is not run or counted
     - avoided
   * - APPLY pending at a timed-out commit
     - stays pending for the next commit
     - avoided
   * - n0 = 0 with ``MIN_COUNT`` = 0, or c0 = 0
     - rejected at step 1, or at step 5
     - avoided
   * - ``LOCK_MONO`` and ``LOCK_M1``
     - written when step 2 is reached, also by windows rejected later
     - tested
   * - windows of several pushes
     - counted from the last apply, timeout, window close or push with ``LOCK_EN`` clear
     - ``LOCK_PUSHES`` changed only at a window close
   * - M+1 window below the monoisotopic one
     - no stamp reaches the top, as [``MONO_LO``, ``M1_HI``] is empty
     - tested
   * - ``wstrb`` on ``COMMAND`` and ``STATUS``
     - ignored, the whole word is taken
     - not expressible
   * - address bits 1:0
     - ignored
     - avoided
   * - pending set and ``APPLY_PENDING`` at a core reset
     - kept, cleared by the AXI reset
     - not expressible
   * - ``READOUT`` and ``CLEAR`` in one write
     - the readout runs, the clear is dropped
     - avoided

Left to the testbench
---------------------

The model has no clocks, so the testbench checks what depends on timing against the specification directly:
``COMMIT_LATENCY``, the commit within 256 cycles and the time-out, the FIFO filling and the drops it causes, commands
ignored while a readout or clear is busy, ``ENABLE_PENDING``, stamps dropped during a readout, stream backpressure, the
host reset and aborted packets (``READOUT_ABORT`` until the host has the last word), an AXI reset that meets a commit, the order of an AXI read and write that meet, the synchronizer delays of the resets,
the edges from which a disable mask applies after a reset, a mask changed by a push during a readout or a clear, the
edge from which a ``STATUS`` read shows a new mask, and the throughput and read-modify-write figures.

Verification
============

The self-checking testbench (``tb_gadulka_sac``) was written from *Gadulka-SAC interface* by an engineer who did not
write the RTL. It plays the scenarios that the reference model generates (*Reference model*) and runs directed tests
for every row of the design review. The sign-off command runs it at both levels: at the top, and for the partition
with the partition as ``dut.u_anode0``. Every run ends with ``BENCH PASS``, and all twelve take about 17 s of
simulation in all.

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
   * - ``+test=readout_traffic,stream_stall,stream_random``
     - a readout under full-rate traffic, ``m_axis_tready`` low for 10 us, random ``m_axis_tready``
   * - ``+test=prepush_drops,push_fifo,lock_ratio``
     - a stamp and a push in one cycle, a flooded gap, pushes into a full FIFO and several waiting at once, a readout
       while 63 stamps wait behind an update, a forced time-out, the total ratio
   * - ``+test=pointer_resets``
     - ``rst_core_n`` and ``rst_host_n`` alone at every offset of a pointer update in mid-readout
   * - ``+test=domain_resets``
     - each reset alone in mid-acquisition, an access in the first cycle after it, SLVERR in a core reset, the
       calibration-valid flag, an enable during a stalled readout, the closing of a packet cut by a core reset, the
       edges on which the core first takes stamps and pushes after its reset
   * - ``+test=min_resets +verilator+rand+reset+2``
     - every reset at its minimum length, alone and together, from a random start state and at each offset of a
       transfer between clocks

The SRAM model returns an unknown word when a read and a write of one address meet on one edge, so a forwarding
fault shows, and it measures the read-modify-write latency at the bank macros' pins.

Coverage and mutants
--------------------

Coverage is above 90% of lines and branches at both levels. The sign-off's mutant check draws 30 mutants over all
modules and 20 more in control logic at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``gsac_anode``
     - 27 of 30
     - 20 of 20
   * - ``gadulka_sac``
     - 26 of 30
     - 19 of 20

These mutants survive, for the reasons given:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - top
     - lock tracker overflow at 2\ :sup:`24` events
     - it needs over 4 million cycles of lock events
   * - top
     - a drop counter's saturation enable
     - it needs 2\ :sup:`32` drops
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

The sign-off runs every bench run on the synthesized and the final netlist of each level, from three random starts
and from all ones. The partition's RTL held assertions that could fire before the first reset from a random start;
they were removed, and their checks live in the testbench.

What is not covered
-------------------

The lock tracker's overflow and the counters' saturation are not reached in simulation. The top's RTL assertions can
fire before the first reset from some random starts of the RTL simulation; the bench's ``min_resets`` run uses a
seed that does not, and gate simulation, whose netlists hold no assertions, passes from every start.

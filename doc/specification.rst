Gadulka-SAC specification
=========================

Gadulka-SAC accumulates time-of-flight mass spectra for the four anodes of a portable mass spectrometer. It sits in the
acquisition chip between the four-channel TDC front end and the host link. Every anode delivers one 22-bit time stamp
per cycle at 125 MHz, which is 1/32 of the front end's 4.0 GS/s sample rate (release 2.0, the 125 MHz grade; release
1.4 is the 115 MHz grade, for a front end at 3.68 GS/s). The block converts each stamp to mass,
splits the count between the two neighbouring mass bins, and adds it into a 2,048-bin spectrum held in SRAM. Between
pushes it measures a known lock mass and corrects the calibration. At readout it sums the four spectra and streams the
sum to the host. The ports and registers are specified in *Gadulka-SAC interface*. This page gives the structure, the
numbers behind it and the floorplan.

The block is closed on IHP SG13G2 with the new memory release, in which the 1,024 x 32 two-port SRAM is withdrawn. Each
anode therefore keeps its bins on four RM_IHPSG13_2P_512x32_c2_bm_bist macros, and the stream FIFO uses two more, 18 in
all. The kit set-up script installs the release into the build tree without the withdrawn macro, so that synthesis and
layout fail on any reference to it, and a check fails if any netlist names it.

Structure
---------

The design is built in two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``gsac_anode``
     - ``u_anode0`` to ``u_anode3``, hardened
     - ``gsac_ingress``, ``gsac_convert``, ``gsac_split``, two ``gsac_bank`` on four SRAM macros
   * - ``gadulka_sac``
     - the die
     - ``gsac_landing``, ``gsac_lock_tracker``, ``gsac_lock_update``, ``gsac_readout``, ``gsac_stream_fifo`` (two SRAM
       macros), ``gsac_axil_regs``

The SRAMs, clock gates and synchronizers are used only through the wrappers ``gsac_sram_2p``, ``gsac_clock_gate``
(sg13g2_slgcp_1), ``gsac_sync`` and ``gsac_reset_sync``.

Partition pipeline
------------------

Each stage is one ``clk_core`` cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - input register
     - ``gsac_ingress``
     - registers ``ts_valid``, ``ts_time`` and ``ts_push`` at the partition's pins
   * - input FIFO
     - ``gsac_ingress``
     - ``FIFO_DEPTH`` entries (64, legal 16 to 64) of push flag, stamp valid and time; holds the entries behind a push
       until its commit
   * - conversion
     - ``gsac_convert``
     - m = a + t (b + c t) in two split 22 x 34 multiplies and two adds, rounded to Q11.8
   * - split
     - ``gsac_split``
     - range test, bin and fraction, weights, bank routing, lock-window test, push echo
   * - bank read-modify-write
     - ``gsac_bank`` (two)
     - four cycles from the registered word address to the write, with forwarding

Even bins live in bank E and odd bins in bank O, so bins i and i + 1 always fall in different banks and each bank
takes at most one update per cycle. A bank holds 1,024 words on two macros. Word address bit 9 selects the macro and
bits 8 to 0 address it.

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Registers
     - Work
   * - B0
     - word address, weight, operation
     - drives the read port (B) of the selected macro
   * - B1
     - read data of both macros, next to their pins
     - SRAM access
   * - B2
     - sum
     - macro select, forward select and 32-bit saturating add
   * - B3
     - write
     - drives the write port (A), which writes at the end of B3

The read of operation k cannot see the writes of k - 1, k - 2 and k - 3, and the write of k - 3 meets the read of k on
one clock edge, where the macro has no conflict handling. The bank therefore keeps the last three results with their
addresses, compares the addresses in B1 and registers a one-hot select. In B2 the youngest match wins over the read
data, so back-to-back hits on one word run at full rate. Readout and clear use the same pipeline as operations that
write zero, and readout returns the forwarded value.

The macro's slow-corner clock-to-output is 6.62 ns of the 8.695 ns period, so its read data is registered with no logic
in front. Its address and data hold times at the slow corner reach 0.85 and 1.03 ns, so delay cells are expected on
every SRAM input. The bit masks are tied high, ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are tied off
inside ``gsac_sram_2p``, the only module that names the macro.

Top
---

``gsac_landing`` registers every time stamp and the push strobe next to the west pins. ``gsac_lock_tracker`` accumulates
the lock events of the four anodes, up to four per cycle. ``gsac_lock_update`` commits one coefficient set per push and
runs the lock-mass update with a sequential divider, a sequential square root and a shared multiplier.
``gsac_readout`` reads and clears the four spectra in lockstep and sums them. ``gsac_stream_fifo`` holds 512 words of
64 bits on two macros, written on ``clk_core`` and read on ``clk_host``, with Gray pointers through two-flop
synchronizers. ``gsac_axil_regs`` is the AXI4-Lite slave with the control, coefficient, window, counter and status
registers.

Commit budget
~~~~~~~~~~~~~

A push that closes a lock window must be committed within 256 cycles of its strobe, the gap that the front end leaves
after each push.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - landing, partition input register, FIFO, conversion and split, echo back to the top
     - about 20
   * - tracker drain
     - 4
   * - two centroid divisions in parallel (27 quotient bits)
     - about 30
   * - ratio division (32 quotient bits)
     - about 35
   * - three multiplies on one pipelined multiplier
     - about 12
   * - square root (31 result bits)
     - about 33
   * - broadcast and commit
     - 6
   * - total
     - about 140

Per-anode disable
-----------------

From release 1.1 you can leave an anode whose TDC channel fails or turns noisy out of the summed spectrum and out of
lock tracking, without a new layout. ``CTRL.ANODE_DIS[3:0]`` (bits 7 to 4) holds one bit for each anode, and a 1 leaves
the anode out. The field is a disable and resets to 0, because release 1.0 software writes ``CTRL`` as a whole word
with those bits at 0. That software therefore sees no change. What is seen at the ports and registers is given in
*Gadulka-SAC interface*, Per-anode disable, and every case where a change meets other requests in its section
Requests that meet.

The register bits live in the AXI domain and act through an applied mask of four flip-flops on ``clk_core`` in
``gsac_landing``, reset to 0 by the core reset. The mask loads ``CTRL.ANODE_DIS`` on the edge that lands a push, with
the ``push`` pin as the enable of its clock gate, and holds it until the next push. The stamps of the push cycle
belong to the push that ends and are gated by the old mask, and the first stamp of the next push by the new one.
Each anode therefore takes every push whole or not at all. From the end of a core reset until the first push lands,
the mask loads in every cycle, so that a disabled anode is left out before the first push too and its stamps are not
counted as drops.

The mask clears a disabled anode's valid bit at the D input of its landing register. The path from the landing
registers to the partitions, which crosses the die, gains no gate. The push strobe passes unchanged, so every
partition still echoes every push and the commit runs as in release 1.0. A disabled anode's stamps never enter its
partition. They count in none of ``EVENTS_N``, ``DROPS_N`` and ``RANGE_N`` and send no lock event, so lock tracking
uses the enabled anodes alone.

The readout still reads and clears all four partitions in lockstep. ``gsac_readout`` samples the applied mask when it
accepts ``COMMAND.READOUT`` and zeroes each disabled anode's read data before the sum, while that anode's bins are
cleared as usual. A spectrum therefore holds exactly the anodes that were enabled when its readout started. A clear
clears every anode.

``rst_axi_n`` alone returns ``CTRL`` to 0, and the applied mask follows at the next push. ``rst_core_n`` alone
returns the mask to 0, and it then follows ``CTRL`` in every cycle until the first push, as above.

Status masks and revision
-------------------------

From release 1.2 software can read both disable masks and the release it talks to. ``STATUS`` bits 16 to 13
(``DIS_APPLIED``) read the applied mask in ``gsac_landing``, and bits 20 to 17 (``DIS_READOUT``) the mask that
``gsac_readout`` sampled when it accepted the last readout. Both are registers that release 1.1 already has, so no
flip-flop is added, and they stay in the core domain with their reset. A write to ``STATUS`` still clears only the
sticky bits. ``REVISION`` at 0x038 is a constant of the AXI domain, 0x0001_0002 (major 1 in bits 31 to 16, minor 2
in bits 15 to 0) up to release 2.0 and 0x0001_0003 from release 2.1, whose function differs (section Release 2.1). It answers OKAY to reads, also while the core is in reset, and SLVERR to writes. Releases 1.0 and
1.1 leave the offset unmapped, so software tells the releases apart by reading it. The fields are given in
*Gadulka-SAC interface*, Reading the masks, and every case where a read meets other requests in its section Requests
that meet.

Clocks
------

``clk_core`` runs acquisition, calibration, readout and the stream's write side. ``clk_axi`` is ``clk_core`` divided by
two outside the block with a fixed phase and enters on its own port, so paths between the two are timed as one
``clk_core`` period and need no synchronizer. ``clk_host`` is asynchronous, and only the stream FIFO crosses into it,
through Gray pointers and the reset synchronizers. Each partition has its own tree. From release 1.3 a trunk carries
``clk_core`` from the west edge along the spine to the four partition clock pins, and the top's own registers hang on
local trees tapped from it and balanced against the partitions' insertion delay from their timing models (Release
1.3).

The core and AXI domains assert and release their resets on their own clock edges. Registers of the core domain that
the AXI slave reads, and registers of the AXI domain that feed the core, therefore change only on clock edges, and
their paths are timed. In ``test_mode`` every reset synchronizer passes its reset port through, so that scan data in
the synchronizer flops never resets the chains.

Timing budget
~~~~~~~~~~~~~

All figures are at the slow corner (1.08 V, 125 C) with 260 ps of setup uncertainty, for the 115 MHz grade at 8.695 ns.
The 125 MHz grade's budgets at 8.000 ns are in section *Release 2.0*, What gets tighter.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - time stamp pin to landing register
     - 8.695 - 5.65 - 0.26 = 2.79 ns less setup
   * - push pin to landing register
     - 8.695 - 4.30 - 0.26 = 4.14 ns less setup
   * - landing register to partition input register
     - one cycle, up to about 2 mm of wire
   * - SRAM read data to its register
     - 8.695 - 0.26 - 6.95 (6.62 with 5% derate) = 1.5 ns less setup and skew
   * - bank B2 select and add
     - one cycle, about 4 ns planned
   * - stream FIFO read data at 10 ns
     - 10 - 0.26 - 6.95 = 2.8 ns to the output register
   * - AXI4-Lite ports
     - 7.8 ns outside of the 17.39 ns period
   * - push pin to the enable of the applied disable mask's clock gate
     - 8.695 - 4.30 - 0.26 = 4.14 ns less the gate's setup
   * - ``CTRL.ANODE_DIS`` to the applied disable mask
     - one ``clk_core`` period, as ``CTRL.ACQ_EN``
   * - ``DIS_APPLIED`` and ``DIS_READOUT`` to the AXI read data register
     - one ``clk_core`` period, as every core register that the slave reads

From release 1.1 the time stamp pin's 2.79 ns also holds the disable gate in front of the landing register.

Scan
----

Every flip-flop is a scan flip-flop, and every register group with an enable has a clock gate whose test enable is
``scan_en``. The flow swaps the flops after the floorplan and stitches the chains by location after the first global
placement. A chain holds one clock domain, so it needs no lock-up latch, and no chain ends on a synchronizer's first
stage. Each partition has two chains, and the top has two on ``clk_core``, one on ``clk_axi`` and one on ``clk_host``.
Scan shift runs every clock at 25 MHz.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Main contents
   * - ``gsac_anode``
     - 15,000 placed
     - FIFO 2,600, conversion 6,500, split 800, two banks 3,000, registers and counters 1,500
   * - ``gadulka_sac`` own logic
     - 13,000 placed
     - lock tracker 2,500, update 3,000, readout 1,500, stream FIFO 800, AXI and registers 4,000, landing and the rest
       1,000

The target counts placed cells, about 73,000 in all. Placement adds 15 to 20% to the synthesized count (clock tree,
hold delay cells on the SRAM inputs, port buffers, repeaters and ties). ``FIFO_DEPTH`` moves a partition by about 65
cells an entry and is set within 16 to 64 from the placed count of the first placement. At 32 the first placement
gave 11,815 cells a partition and the top's own logic synthesized to 14,354, about 61,600 in all. At 64, the largest
legal depth and so the nearest to 73,000, the first placement gives 13,881 cells a partition and 15,272 at the top,
about 70,800 in all (runs anode-05 and top-03).

The outlines were frozen with the RTL and are targets of sign-off (``die_area_um2``). The partition's die must stay
between 1,164,000 and 1,176,000 um\ :sup:`2`, the die that 52% starting utilization gives (1,053.12 x 1,111.32 um,
1,170,363 um\ :sup:`2`). The top's die must not exceed 5,736,000 um\ :sup:`2` (2,157.1 x 2,646.0 um, 5,707,687
um\ :sup:`2`), the four partitions, channels of at most 40 um and the spine with half a percent of room.

Floorplan
---------

Utilization is standard-cell area over the core area less the macros, measured before the clock tree and repair.
Partitions start at 52%.

Partition
~~~~~~~~~

The partition has two columns. The west column holds its four macros as two facing pairs, one pair for each bank.
From the top down it holds a macro in R0 with its pins down, bank E's band, a macro mirrored (MX) with its pins up,
then the same again for bank O. Each bank's read-modify-write sits in its band between the pin edges of its two
macros, and the band opens east onto the logic column. The macros block Metal1 to Metal4, so only Metal5 crosses the
west column. The east column holds ingress, conversion, split and the interfaces, and its south end is the pin edge,
with signal pins on Metal2 and Metal4. The column widths and band heights follow from the first synthesis and are
derived in the partition's floorplan note.

Die
~~~

A spine of top logic runs west to east across the middle of the die. The north partitions (anode 0 west, anode 1
east) sit in R0 above it, and the south partitions (anode 2 west, anode 3 east) are mirrored (MX) below it, so all four
pin edges face the spine. The channel between the west and east partitions is at most 40 um. The landing registers sit
at the west end of the spine, the lock and readout units in its middle, and the AXI registers and the stream FIFO's
output at its east end. The two stream FIFO macros sit against the spine's north edge in R0, pins down, where no
partition's pin region faces the spine. The time stamps and push enter on the west edge in anode order (anode 0
northmost), and the host stream and AXI4-Lite leave on the east edge.

The outline is a rectangle with an aspect of at most 1.5:1. With partitions of about 1,090 x 1,120 um the die is about
2,260 x 2,690 um (1.19:1).

Power
-----

Partitions build their grid on Metal5 and TopMetal1. Metal5 stripes cross the SRAMs' vertical Metal4 supply pins, and
the partition's supply pins are on TopMetal1. The top adds TopMetal2 stripes across the die and joins them to the
partitions' TopMetal1. TopMetal2 lines wider than 5 um keep 5 um from their neighbours where they run side by side for
over 50 um (TM2.bR), in straps and rings too. The 3% static drop is shared as 1.5% in the partition and 1.5% in the
top, because the drops of the two levels add.

Routing layers
--------------

Partitions route signals on Metal1 to Metal5. The top also routes signals on Metal1 to Metal5 and uses TopMetal2 only
for power.

RTL freeze
----------

The RTL is frozen at commit 40a822b, after the first whole sign-off runs of both levels and after the testbench reached
the coverage and mutant bars. Since then every change to ``rtl/`` needs a reason from a report, a review or a failing
test, and its commit message names it.

Release 1.1 lifts the freeze for the per-anode disable alone, and for the top's RTL alone. A channel that fails must
be left out of the sum and of lock tracking, which the released logic cannot do, and a new layout is ruled out, so
the change is made in the top's RTL and carried into the released top by an ECO. The partition's RTL stays as
released, so its ECO changes no logic. The RTL is frozen again once the change is in, and the freeze commit is given
in the README. The rule above holds for every later change.

Release 1.2 lifts the freeze for the read-back of the masks and ``REVISION`` alone. Software could not see when a
mask took effect, which anodes a spectrum holds, or which release it talks to. The change touches
``gsac_axil_regs`` (the read multiplexer and the response), ``gsac_readout`` (its sampled mask brought out as a port)
and the wiring in ``gadulka_sac``. The partition's RTL is unchanged. The RTL is frozen again at commit 2e08931.

Release 2.1 lifts the freeze for three port-level defects of the top's RTL (section Release 2.1). The partition's
RTL is unchanged. The RTL is frozen again at commit b9cb689.

ECO of release 1.0
------------------

Release 1.1 is made as an ECO of release 1.0's routed databases at both levels. No database is committed, so each
ECO starts from its level's release 1.0 routed database, which the same make rebuilds from the sources of the release
commit 5574fc6. The ECO keeps every pin, the pin order, the outline and the place of every cell of that database. It
may add cells, remove fill where a new cell goes, and reroute the nets that it touches.

.. list-table::
   :header-rows: 1

   * - Level
     - ECO
   * - ``gsac_anode``
     - spare cells and decap, nothing else
   * - ``gadulka_sac``
     - the changed registers with their fan-in cones, delay cells for hold, spare cells and decap; the partition's
       ECO GDS is merged and its ECO views are used

The top's ECO synthesizes the new RTL with the released partition's timing view and compares the new netlist with
release 1.0's, net by net, under the same 65,536 random patterns at every register output and port. An endpoint
(a register's or clock gate's input, or an output port) has changed where its value differs, and the patch holds the
gates of the new netlist down to nets that release 1.0's netlist already has. For this change that is 447 cells
for 264 endpoints: four ``s_axil_rdata`` bits, the four landing valid bits, the 256 capture registers of the
readout, and 13 new registers with two new clock gates. Random patterns only find the patch, and the sign-off's
``equiv`` proves the ECO's netlist against the new netlist. The ECO copies them into the released database under the
new netlist's register names, and takes each existing net at the nearest point of its buffered tree. Each new
flip-flop is clocked as in the new netlist. ``CTRL``'s new bits sit behind ``CTRL``'s existing clock gate, and each
new register group gets a new ``gsac_clock_gate`` whose test enable is ``scan_en``, as every other gate's is. Do not
hang a new flop on the nearest ungated clock leaf, because its copied D cone holds no enable and it would load on
every edge. New flops join the top's scan chain of their clock, each ahead of the nearest scan register of that
clock. Released cells that no longer drive anything stay where they are, with their inputs tied low and outputs
open, so that no start cell moves or goes, and they serve as spare cells.

New cells go into free sites and move no start cell. A site counts as free only where no existing Metal1 or Via1
shape comes closer to it than the Metal1 spacing, because release 1.0 filled its rows under the routes and a cell
placed there would short to or crowd those wires. Spare cells are added next, and the touched nets are rerouted.
Hold is then repaired on the extracted routes with delay cells in front of the register pins that miss, decap goes
into the free sites that are left, and the last detailed route follows, so that the router keeps Metal1 spacing
(M1.b) next to the decap.

Spare cells
~~~~~~~~~~~

Spare cells leave both levels ready for later metal-only changes. They are placed as clusters over each level's
free sites, with inputs tied through the cluster's own tie cells, outputs open and on no scan chain. A cluster
contains a scan flip-flop, a clock gate, a NAND2, a NOR2, an AND2, an OR2, an XOR2, an inverter, a MUX2 and a buffer,
with a tie-high cell for the flip-flop's reset and three tie-low cells, so that a change that needs registers with
an enable, as this release's does, can be made in metal alone.

They are sized from the need: a change of about 30 cells must find that many spares within about 100 um of the logic
it touches. The plan put that at about 4% of each level's cells. A regular grid at 4% comes first, but it leaves the
cells at the rows' ends and in the channels between the SRAMs with none within 100 um and gives a mean of 20, so
clusters are added beside the worst served cell until every placed cell finds 30 spares within 100 um. That takes a
partition to 1,568 spare cells (10.3% of its 15,292) and the top to 1,792 (9.3% of its 19,215). The ECO's report
gives the count by type and the worst and mean count within 100 um of every placed cell.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

Each ECO is signed off as a whole run of its level. Its ``[frozen]`` section names the release 1.0 database as the
start and keeps pins, pin order, outline and placement. Fill removed where a new cell goes is excepted, with that
reason. ``equiv`` compares the final netlist with the netlist synthesized from the new RTL, and proves clock gates as
enables. The ``frozen`` check's figures (cells added, removed, resized and moved, nets rerouted) are recorded beside
the verdict, with the ECO's count of new cells over pre-existing Metal1 and its count of spare cells by type within
100 um of every placed cell.

ECO of release 1.1
------------------

Release 1.2 is a metal-only ECO of release 1.1's routed top, and its partition is release 1.1's. No database is
committed, so make rebuilds release 1.1 from its own commit 8dcf508, whose make in turn rebuilds release 1.0 from
5574fc6 and repeats its own ECO. The top's ECO keeps every cell of that database in place and at its size, fill and
decap included, and changes only the metal and via layers.

Rebuilding the start
~~~~~~~~~~~~~~~~~~~~

The rebuilt layouts repeat the released ones exactly only at the thread count of release 1.1's run, so the nested
makes run at 8 threads whatever ``THREADS`` you give, and they get none of the caller's variables. They are also
given the checkout's git repository (``GIT_DIR``), because their sources are unpacked under ``build/``, and a
``build/`` that is a link outside the checkout leaves them without one.

The SHA-256 digests of release 1.1's routed DEF and of every GDS layer of both levels are committed in
``flow/release-1.1.digests.tsv``, written by ``scripts/layout_digest.py``. The rebuild is compared with them, and
make stops before the ECO when any differs, because every ``frozen`` comparison would otherwise pass against a start
that is not the released layout.

Patch
~~~~~

The patch (``flow/gadulka_sac/eco_metal_patch.tcl``) is written against release 1.1's final netlist and names its
nets. A patch cut as a cone difference against a fresh synthesis would name unrelated gates, or carry release 1.1's
change again, and need more spares than lie in reach. It holds 16 gates:

.. list-table::
   :header-rows: 1

   * - Gates
     - Function
   * - 1 NOR2
     - ``STATUS`` selected and the core out of reset
   * - 8 MUX2
     - the two masks into read data bits 13 to 20
   * - 2 AND2, 1 NAND2, 1 inverter
     - 0x038 decoded on reads
   * - 2 OR2
     - read data bits 1 and 16 set for ``REVISION``
   * - 1 AND2
     - the response error cleared for ``REVISION``

Each gate is mapped onto a spare cell of release 1.1 of its own type, and the ECO report counts the spares used by
type before routing. The eight mask wires are about 1.1 to 1.5 mm long, and 16 spare buffers repeat them in two
stages. No cell is added, removed, moved or resized. Antennas are repaired by routing alone, with layer jumps,
because no diode can be added.

``scripts/eco_metal_check.py`` compares the patched netlist with the new synthesis under random patterns
(``make check-eco-patch``), and ``make test-check-eco-patch`` shows it refusing a patch with two mask bits swapped.
Random patterns only test the patch, and the sign-off's ``equiv`` proves the whole design.

Sign-off of the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level is signed off as a whole run (anode-16 and top-14, run clean-05). The partition of release 1.2 is release
1.1's byte for byte, so it is signed off with release 1.1's configuration: ``[frozen]`` names release 1.0's routed
partition, as the nested rebuild of release 1.1 writes it, as the start, and keeps the pins, pin order, outline and
placement. A start equal to the final layout would show nothing, and the sign-off refuses one ("frozen.start is the
final layout itself"), which left run clean-04 open. That the partition is release 1.1's is the own check
``make check-partition-copy``: make compares its DEF and every GDS layer with release 1.1's committed digests. The
top's ``levels`` check is judged on that partition run. The top's
section names release 1.1's rebuilt top and keeps the base layers, pins, pin order, outline and clock tree.
``equiv`` compares the top's final netlist with the netlist synthesized from the new RTL.

Release 1.3
-----------

Release 1.3 is a new base layout of the top from the frozen RTL of commit 2e08931, without a change, and with a
designed clock structure. Every mask of the top changes, but its pins, their order and its outline stay as released,
so the chip's floorplan and the top's abstract do not change. The partition is release 1.1's, rebuilt by the release
chain and signed off as in release 1.2. ``REVISION`` stays 0x0001_0002 and the testbench is held as released, so
software reads a 1.3 die as 1.2.

Clock structure
~~~~~~~~~~~~~~~

In release 1.2 the top's ``clk_core`` tree was built by the tree builder over every sink at once, the four partition
clock pins (with their model's insertion delay) among the top's 2,415 registers. The partition pins were reached at
2.87 to 2.93 ns at slow, and the top's own registers were delayed to the partition registers' 5.38 ns by long chains of
buffers. Release 1.3 builds the clock in four parts, each by a script stage that finds the port, the partition clock
pins and the sinks by query:

- The ``clk_core`` trunk is built first and apart from every other tree. A port buffer drives repeaters at points
  computed along the spine's strip below the stream macros, to a branch point midway between the two columns of
  partition pins. Two equal legs run from there to a junction buffer between the north and south pin of each column,
  so the four pins see the same cells and lengths of wire. The trunk is routed on Metal4 and Metal5 with the default
  rule, and its delay is set by the repeaters' size and place.
- The top's own ``clk_core`` registers and the stream macros' ``A_CLK`` pins take two local trees, one for each half
  of the spine, each tapped from its leg beside the junction. The tree builder builds them with the clock gates'
  branches. A chain of delay cells at each root brings the registers' mean arrival to the partition registers' (the
  pin's arrival plus the insertion delay of the partition's timing view) at slow and at fast. No skew schedule is
  used, because the partitions are frozen and were closed for hold with the top's registers clocked with theirs.
- ``clk_axi`` keeps its own tree, and a chain at its root, of the fewest cells that reach it, aligns its registers
  with the ``clk_core`` registers that they exchange data with. ``clk_host`` keeps its own tree.
- Scan shift uses the same trees at 25 MHz.

Clock power target
~~~~~~~~~~~~~~~~~~

Run top-14 reports 3.78 mW in the top's clock group (typical corner, functional mode). The split of that figure by
cell role, from the sign-off's instance power, is in the generated table below. The group serves 3,140 registers of
three clocks, so it cannot be compared with a partition's group.

.. include:: generated/clock_power_split.rst

Of the 169 ``clk_core`` buffers between the port and the gates and leaves that are not on the path to the partition
pins, 131 drive a single buffer and only carry delay (0.669 mW). The other 38 branch and distribute the clock
(0.355 mW), and local trees need them too. The new structure removes the 131 chain buffers and replaces the path to
the partition pins (34 cells, 0.353 mW) with the trunk. The trunk is estimated at 0.28 mW (the table's port buffer and ten
``sg13g2_buf_16`` repeaters, more than the trunk's nine buffers), and the delay chains at the roots of the two
local trees and of ``clk_axi`` at 0.03 mW, against 0.055 mW for release 1.2's ``clk_axi`` chain. The target is
therefore

3.776 - 0.669 - 0.353 - 0.055 + 0.28 + 0.03 = 3.01 mW,

and release 1.3's clock group must stay below 3.10 mW in the sign-off's power check, which leaves 0.09 mW for the
local trees' distribution. The top's total power must not rise above release 1.2's 74.78 mW. The chain count comes
from the layout of run top-14 (each balancing buffer's fanout), and the estimate is stated here before any layout of
release 1.3.

Targets
~~~~~~~

The targets are measured by the project's own scripts on the sign-off's extraction, at slow unless named:
``make integration-figures`` for the insertion delays, ``make clock-figures-top`` for the ``clk_axi`` alignment, the
hold delay cells and the clock slew, and the sign-off's power check for power. Release 1.2's figures come from the
same scripts on run top-14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 target
     - Release 1.2 (top-14)
   * - ``clk_core`` port to each partition clock pin
     - at most 1.2 ns, the four within 0.05 ns
     - 2.869 to 2.927 ns
   * - port to the partition registers, mean
     - at most 3.7 ns
     - 5.382 ns
   * - the top's own ``clk_core`` registers, spread
     - at most 0.4 ns
     - 0.811 ns (4.820 to 5.631)
   * - the top's own ``clk_core`` registers' mean against the partition registers' mean, slow and fast
     - within 0.1 ns
     - 5.405 against 5.382, 2.191 against 2.178
   * - ``clk_axi`` registers against the ``clk_core`` registers that they exchange data with, slow and fast
     - within 0.10 ns
     - +0.149 and +0.132 ns (5.537 against 5.388)
   * - the top's clock group power, typical, functional mode
     - below 3.10 mW
     - 3.78 mW
   * - the top's total power, same check
     - not above release 1.2's
     - 74.78 mW
   * - hold delay cells from each time stamp and push port to its landing register, total delay at slow
     - at most half of release 1.2's, port by port
     - 0.90 to 1.33 ns, 1.29 ns on ``ts0_time[0]``, two cells on each of the 93 ports
   * - hold delay cells on partition ports
     - counted, not above release 1.2's
     - 0 into partition inputs, 147 from partition outputs (73.7 ns in all)
   * - setup slack at the top
     - not below +0.167 ns
     - +0.167 ns

Hold at fast, flat timing in both modes, the port budgets, scan shift, static drop, TopMetal2 spacing, DRC, LVS and
the extra DRC rules hold as before. The clock slew at every pin of every tree, at each corner and mode, stays within
its Liberty limit, and at register and macro clock pins within 150 ps at typical (``make check-clock-slew-top``).
The top's layout stages, its synthesis included, run at 8 threads whatever ``THREADS`` is given, because a placement
and route repeats exactly only at the thread count that made it.

Release 1.4
-----------

Release 1.4 is a new base layout of the partition and, on it, of the top, both from the frozen RTL of commit 2e08931
without a change. The partition keeps release 1.0's pins, their order, its outline, its macro placement and its power
grid, so the top's floorplan and the chip's view of the partition abstract do not change. Every other mask of both
levels changes. ``REVISION`` stays 0x0001_0002 and the testbench is held as released with release 1.2, so software
reads a 1.4 die as 1.2.

Clock structure of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's partition tree is release 1.0's, made by the tree builder over all 2,844 registers and 8 SRAM clock pins
at once: 753 buffers, every register at level 17, 2.484 ns at slow. The builder balances the free registers against
the gated branches, which sit 0.6 to 0.9 ns behind their gates, with buffers that only carry delay. Release 1.4 builds
the tree by script stages that find the clock pin, the clock gates, the SRAM clock pins and the free registers by
query:

- A clock gate whose registers lie in more than one region (the column east of the macros, and each band between the
  macro rows) is cloned, one clone for each further region with four registers or more. A clone takes the gate's
  functional enable and test enable. Each gate is placed at its registers' centroid, and its own tree is built, with
  the root buffer that only repeats the gate taken out.
- The 565 free registers are grouped by region, up to 48 registers a group (about a gated branch's size), cut
  along each region's longer side, and each group takes a tree of its own under a root buffer at its centroid. A
  tree from the port then carries ``clk_core`` to the gates, the SRAM clock pins and the groups' roots, balanced at
  those pins, and its buffers are sized to ``sg13g2_buf_8``, because its long wires carry the insertion delay. The
  tree builder may use no larger cell than ``sg13g2_buf_4`` while it builds, because it sizes every cell of its
  trees, those built before included, to the largest that it may use.
- Balance comes from where each branch is tapped and from its drivers' sizes. Each gate, SRAM clock pin and free
  group is moved between the nets of the tree until its registers meet the mean of all registers at slow and at
  fast, first by the estimate of each net's arrival and then by trying the nearest nets in place, and the cells that
  a gate drives, or a group's root, are sized to close the rest. No buffer is added to balance a branch. A gated
  branch, whose gate stands in for levels that a free group has, is tapped nearer the root.
- The SRAM clock pins are aimed 0.08 ns (slow) and 0.04 ns (fast) ahead of the registers that feed the port and
  capture its read data, as release 1.0 kept them for hold at the SRAM inputs and for the setup of the read data.
- Scan shift uses the same tree at 25 MHz.

The top is laid out again by release 1.3's flow on the new partition's timing model, with the trunk, the two local
trees balanced to the partition registers, ``clk_axi`` aligned, ``clk_host`` on its own tree and no skew schedule.
Its local trees, and the trees of ``clk_axi`` and ``clk_host``, follow the partition's tapping rule, with their free
registers in groups along the spine. The new partition takes about 1 ns less than release 1.3's, so each local tree
is tapped from the latest net of the trunk, on the way from the port to its junction, at which its registers come
no later than the partition registers, and its root's delay cells close the rest as at release 1.3.

Clock power targets
~~~~~~~~~~~~~~~~~~~

Run anode-17 reports 3.628 mW in the partition's clock group (typical corner, functional mode). Its split by cell role
from the sign-off's instance power is in the table below, with the roles' rules.

.. include:: generated/clock_power_split_anode_1.3.rst

The new structure removes the 62 delay-only buffers (0.471 mW). It adds nine clone gates, about 0.021 mW at the
mean power of release 1.3's 90 gates, and a root buffer and a second tree to the gates, estimated at 0.03 mW. The
partition's target is therefore

3.628 - 0.471 + 0.021 + 0.03 = 3.21 mW,

and its clock group must stay below 3.21 mW in the sign-off's power check. Its total power must fall below release
1.3's 16.65 mW by at least the clock group's saving.

Run top-15 reports 3.212 mW in the top's clock group. The same split, with the trunk, the ``clk_axi`` chain and the
taps of the local trees in rows of their own, is in the table below.

.. include:: generated/clock_power_roles_top_1.3.rst

Of its 241 delay-only buffers, the tapping rule removes the 65 ``clk_core`` buffers between the local roots and the
gates (0.260 mW) and the 49 above free registers only (0.203 mW). The two free roots are estimated at 0.03 mW. The
top's target is therefore

3.212 - 0.260 - 0.203 + 0.03 = 2.78 mW,

below release 1.3's own target of 3.10 mW. The top's total power, which includes the four partitions, must fall below
74.15 mW by at least four times the partition's saving. Both targets were committed after the first trials of the
partition's clock stage and two development layouts of the partition (runs dev1 and dev2, which were not judged for
power), and before every layout of the top and the recorded layouts of release 1.4.

Targets
~~~~~~~

The targets are measured by the project's own scripts on the sign-off's extraction, at slow unless named:
``make clock-figures-anode`` for the partition's insertion delays, port registers, SRAM clock pins, tree buffers and
hold delay cells, ``make integration-figures`` and ``make clock-figures-top`` for the top, and the sign-off's power
check for power. Release 1.3's figures come from the same scripts on runs anode-17 and top-15.

.. include:: generated/clock_figures_anode_1.3.rst

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 target
     - Release 1.3
   * - partition: ``clk_core`` pin to registers, mean
     - at most 1.6 ns
     - 2.484 ns
   * - partition: registers' spread
     - at most 0.15 ns
     - 0.105 ns
   * - partition: port registers (input landing, output launching) against the register mean, fast
     - within 0.03 ns
     - -0.015 and -0.021 ns
   * - partition: SRAM clock pins ahead of their feeding and capturing registers, slow and fast
     - 0 to 0.15 ns
     - +0.066 to +0.102 ns slow, +0.028 to +0.051 ns fast
   * - partition: clock tree buffers, of them delay-only
     - counted, the delay-only ones with their reasons
     - 753, 67 delay-only
   * - partition: clock group power
     - below 3.21 mW
     - 3.628 mW
   * - partition: total power
     - below 16.65 mW by at least the clock group's saving
     - 16.65 mW
   * - top: port to each partition clock pin
     - at most 1.2 ns, the four within 0.05 ns
     - 1.151 to 1.166 ns
   * - top: port to the partition registers, mean
     - at most 2.9 ns
     - 3.642 ns
   * - top: own ``clk_core`` registers' mean against the partition registers' mean
     - within 0.1 ns at slow, from 0.05 ns early to 0 ns late at fast
     - -0.027 and -0.046 ns
   * - top: ``clk_axi`` registers against their ``clk_core`` partners, slow and fast
     - within 0.10 ns
     - -0.015 and -0.030 ns
   * - top: clock group power
     - below 2.78 mW
     - 3.212 mW
   * - top: total power, the four partitions included
     - below 74.15 mW by at least four partitions' saving
     - 74.15 mW
   * - setup slack at slow
     - partition not below +0.70 ns, top not below +0.60 ns
     - +0.760 and +0.645 ns
   * - hold at fast
     - met at both levels, no hold delay cells on partition ports
     - +0.119 and +0.054 ns, 0
   * - hold delay on each time stamp and push port's path
     - not above release 1.3's, port by port
     - 0 to 0.444 ns
   * - partition: hold delay cells
     - counted against release 1.3's
     - 848 (151 on input ports, 28 on output ports)

Flat timing in both modes, the port budgets, scan shift of every chain on both final netlists, static drop, TopMetal2
spacing, DRC, LVS and the top's extra DRC rules hold as before. The clock slew at every pin of the partition's tree, at
each corner and mode, stays within its limit (``make check-clock-slew-anode``). Both levels' layout stages run at 8
threads whatever ``THREADS`` is given.

Release 2.0
-----------

Release 2.0 is the 125 MHz speed grade: new base layouts of the partition and of the top that sign off with
``clk_core`` at 8.000 ns. The acquisition chip's front end samples at 4.0 GS/s, and the block's core clock stays 1/32
of it. Release 1.4 stays the 115 MHz grade and the released design until release 2.0 signs off, and make rebuilds it
from its commit (``make release-1.4``) and checks both levels against its digests.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

- ``clk_core`` 125 MHz (8.000 ns).
- ``clk_axi`` 62.5 MHz (16.000 ns), divided by two from ``clk_core`` outside the block as before, so a path between
  the two is still timed as one core period.
- ``clk_host`` 100 MHz (10.0 ns), unchanged and asynchronous.
- Scan shift at 25 MHz (40 ns) on every clock.
- Setup uncertainty 0.26 ns and hold 0.05 ns, 5% on-chip variation early and late on cells and nets, the same three
  corners.

Each level sets the core period in one place of its SDC (``clock_func.sdc`` of the partition, ``clocks_func.sdc`` of
the top), and every bound of one core period or a share of it is derived from that clock's period: the stream FIFO's
crossing bound, the ``scan_en`` bound into ``clk_host``, and the raw reset bounds (half a period of their clock). A mode
may give the period before the SDC is read, and the 115 MHz check below does so.

What stays
~~~~~~~~~~

- The port budgets in nanoseconds, since the front end's encoder, the AXI interconnect and the host link are not made
  faster by the core clock: time stamps 5.65 ns, push strobe 4.3 ns, AXI4-Lite 7.8 ns in and out, host stream 4.0 ns
  in and out.
- The function, the register map and ``REVISION`` (0x0001_0002), and the testbench as released with release 1.2.
  Throughput (four events a cycle, now 500 million a second), the read-modify-write latency (4 cycles, back-to-back
  hits at full rate) and the lock update (within 256 cycles) are measured by the same bench.
- Both levels' pins, their order and their outlines; the partition's macro placement and power grid.
- The clock structure of releases 1.3 and 1.4: the ``clk_core`` trunk, the partition's tree and the top's local trees
  by the tapping rule, ``clk_axi`` aligned to its ``clk_core`` partners, ``clk_host`` on its own tree, no skew
  schedule.
- Spares and decap as in release 1.1.

What gets tighter
~~~~~~~~~~~~~~~~~

At the slow corner with 5% on-chip variation:

.. list-table::
   :header-rows: 1

   * - Path
     - 115 MHz (8.695 ns)
     - 125 MHz (8.000 ns)
   * - time stamp pin to landing register (period - 5.65 - 0.26)
     - 2.79 ns
     - 2.09 ns
   * - push pin to landing register (period - 4.30 - 0.26)
     - 4.14 ns
     - 3.44 ns
   * - SRAM read data to its register (period - 0.26 - 6.95, plus the SRAM clock pin's lead, less setup)
     - 1.49 ns
     - 0.79 ns
   * - ``clk_axi`` to ``clk_core`` and back
     - one core period, 8.695 ns
     - one core period, 8.000 ns
   * - stream FIFO crossing bound
     - one core period, 8.695 ns
     - one core period, 8.000 ns
   * - partition boundary paths, shared by the top and the partition (period - 0.26)
     - 8.435 ns: 5.2 top, 3.235 partition
     - 7.74 ns: 4.8 top, 2.94 partition (below)

The SRAM macro's clock-to-output sets the ceiling of any grade: 6.62 ns at slow with a typical load, 6.95 ns with the
5% derate. At about 7.4 ns (135 MHz) no time is left for the read data, which is why the grade is 125 MHz and not more.
The macro's datasheet and Liberty give no minimum cycle time, only a minimum clock pulse width of 0.4 ns, so the grade
rests on the Liberty's clock-to-output, setup and hold.

Partition port budget split
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 8.000 ns, 7.74 ns remain after uncertainty for each path across the partition's boundary. The top keeps 4.8 ns and
the partition 2.94 ns. The split comes from the boundary paths of release 1.4's layouts (runs anode-18 and top-16,
slow corner, by ``flow/checks/path_groups.tcl`` on the sign-off's extraction; the partition's needs are its port
budget of 3.235 ns less the slack at each port group, the top's are 8.435 ns less the slack through the partition's
timing model, less the partition's need):

.. list-table::
   :header-rows: 1

   * - Port group
     - Partition's need
     - Top's need
     - At the split (4.8 / 2.94 ns)
   * - ``scan_en`` (flow mode, to about 2,850 scan muxes), ``test_mode``
     - 2.31, 2.30 ns
     - static in both sign-off modes
     - partition keeps 0.63 ns
   * - read data out (``rdata_*``)
     - 2.05 ns
     - 2.79 ns
     - 0.89 and 2.01 ns
   * - time stamps in (``ts_*``)
     - 1.35 ns
     - 3.56 ns
     - 1.59 and 1.24 ns
   * - calibration in (``coef_*``, ``lock_lo``, ``lock_hi``, ``cal_valid``, ``coef_commit``)
     - 0.94 ns
     - 4.19 ns
     - 2.00 and 0.61 ns
   * - acquisition and readout control in (``acq_enable``, ``rd_valid``, ``rd_word``)
     - 0.83 ns
     - 3.96 ns
     - 2.11 and 0.84 ns
   * - status and counter pulses out
     - 1.38 ns
     - 3.41 ns
     - 1.56 and 1.39 ns
   * - lock events out (``lock_valid``, ``lock_mass``, ``lock_push``)
     - 1.01 ns
     - 5.99 ns
     - 1.93 ns, and 1.19 ns over the top's share

Each side keeps about 0.6 ns on its longest need. The lock events are the one group whose top side needs more than
its share: the lock tracker compares each mass in the cycle that receives it, and the partition's lock outputs need
only 1.01 ns of their 2.94 ns, so the whole path needs 7.0 ns of 7.74 ns. The top times every boundary path whole,
through the partition's timing model, so the share binds only the partition's sign-off. The partition's
``interface.sdc`` sets the top's share (``top_share``, 4.8 ns) as every input and output delay, and the partition's
sign-off configuration holds every port to at least that budget; the two changed together, the one configuration
change of release 2.0 besides the clocks (design review G1).

Trial at 8.000 ns
~~~~~~~~~~~~~~~~~

Both levels were synthesized from the frozen RTL of commit 2e08931 with the SDC at 8.000 ns and laid out through
placement, the clock stage and repair by release 1.4's flow, unchanged but for the clocks and the split (trial runs
anode-2.0-trial and top-2.0-trial, the repair stages of partition run anode-2.0-dev1 and of a top built on that
partition's timing views; release 2.0's development runs are numbered per level with the release in their names). Synthesis reports the partition's clock met by its estimate with 0.16 ns to spare and the top's with 0.03 ns.
The worst setup path of each group at slow after repair, on the flow's own estimate (``make path-groups-anode`` and
``make path-groups-top`` on the repair stage), beside release 1.4's signed-off layouts at 8.695 ns (runs anode-18 and
top-16, the sign-off's extraction, release 1.4's own constraints):

.. list-table::
   :header-rows: 1

   * - Group
     - Trial at 8.000 ns
     - Release 1.4 at 8.695 ns
   * - partition, worst of all
     - +0.361 ns, SRAM read data (``u_bank_even.g_macro[1]`` ``B_DOUT[15]`` to ``captured[15]``)
     - +0.809 ns, the conversion's multiply
   * - partition: the conversion's multiplies
     - +0.388 ns (``slope_time[14]`` to ``pt_high[43]``)
     - +0.809 ns (``out_time[2]`` to ``ct_low[42]``)
   * - partition: SRAM read data
     - +0.361 ns
     - +1.065 ns
   * - partition: the bank's B2 select and add
     - +0.761 ns (``select_macro[1]`` to ``b3_data[2]``)
     - +1.485 ns
   * - partition: time stamp and push pins
     - +1.813 and +1.907 ns (against the 2.94 ns share)
     - +1.886 and +2.497 ns (against 3.235 ns)
   * - partition: reset synchronizer to the resets (recovery)
     - +5.088 ns
     - +5.954 ns
   * - top, worst of all
     - +0.622 ns, a time stamp pin (``ts0_time[19]`` to its landing register)
     - +0.843 ns, the core reset synchronizer into ``u_anode1``
   * - top: time stamp pins, push pin
     - +0.622 and +2.225 ns
     - +1.422 and +2.735 ns
   * - top: AXI4-Lite in and out
     - +6.287 and +6.898 ns
     - +7.550 and +8.292 ns
   * - top: ``clk_axi`` to ``clk_core``, ``clk_core`` to ``clk_axi``
     - +1.004 and +2.383 ns
     - +1.147 and +1.804 ns
   * - top: host stream in and out
     - +0.977 and +3.830 ns
     - +1.688 and +4.297 ns
   * - top: FIFO crossings, core to host and host to core (bound: one core period)
     - +6.618 and +7.168 ns
     - +6.988 and +7.887 ns
   * - top: into and out of the partitions
     - +1.224 and +1.470 ns
     - +0.843 and +1.433 ns
   * - top: core reset synchronizer, raw reset pins
     - +1.224 and +3.146 ns
     - +0.843 and +2.184 ns

Every group meets 8.000 ns after synthesis and placement aimed at it, with at least 0.36 ns on the estimate, so the
RTL is not changed (design review G4 has no change to cover).

Repair margins. At release 1.4 the flow's estimate after repair read 0.064 ns above the sign-off at the partition
(+0.873 against +0.809 ns) and 0.121 ns above at the top (+0.958 against +0.837 ns). For at least +0.05 ns at
sign-off the setup margins must be at least 0.114 and 0.171 ns; release 1.4's margins, 0.4 ns at the partition (set
where a long datapath read 0.22 ns apart, partition run dev5 of release 1.4) and 0.3 ns at the top, are kept.

Power targets of the totals. Dynamic power scales with the clock on the same netlist, so the starting points are
release 1.4's totals times 125/115: 16.148 to 17.552 mW at the partition and 72.039 to 78.303 mW at the top. To them
comes the power of the cells that synthesis and repair aimed at 8.000 ns add against release 1.4's repaired netlist,
each priced at its master's mean power in release 1.4's sign-off power report times 125/115 (``make trial-cost-anode``,
``make trial-cost-top``):

.. list-table::
   :header-rows: 1

   * - Group
     - Partition: cells, trial against 1.4
     - Partition: power
     - Top: cells, trial against 1.4
     - Top: power
   * - buffers and inverters
     - 4,383 against 4,367
     - +0.144 mW
     - 5,679 against 5,540
     - +0.249 mW
   * - registers and clock gates
     - 3,169 against 3,167
     - +0.050 mW
     - 3,500 against 3,490
     - +0.002 mW
   * - hold delay cells
     - 148 against 187
     - -0.011 mW
     - 516 against 326
     - +0.011 mW
   * - logic
     - 8,374 against 8,383
     - -0.001 mW
     - 9,242 against 9,094
     - +0.002 mW
   * - all
     - 16,651 against 16,685
     - +0.182 mW
     - 19,569 against 19,062
     - +0.263 mW

The repair stage alone (its cells less those before it) adds less at 8.000 ns than at 8.695 ns at the partition, since
synthesis at 8.000 ns leaves it less to mend; the comparison of the whole repaired netlists is the one taken. The
targets are therefore 17.552 + 0.182 = 17.73 mW for the partition, and 78.303 + 0.263 + 4 x 0.182 = 79.29 mW for the
top with its four partitions. The clock groups keep release 1.4's figures times 125/115 (3.364 and 3.388 mW), since the
trees do not change with the period, and the hold delay cells stay at most release 1.4's counts (1,174 and 387).

The top's trial has 516 hold delay cells at its repair stage against release 1.4's 326 at the same stage. 138 of them
hold time stamp pins at their landing registers (6 at release 1.4): the free group that holds those registers was
tapped on a net that clocks them 1.31 ns from the port at fast, against the registers' mean of 1.20 ns and release
1.4's 1.13 ns, so the pins' hold, timed from the mean, needs delay. The layouts address that in the top's clock stage.

Clock aims of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The structure is release 1.4's at both levels. The partition's floorplan now places every signal pin as release
1.0's partition has it, since the pin placer ordered 140 pins by the new netlist (run anode-2.0-dev1), and its clock
stage sizes every buffer that drives an SRAM clock pin to at least ``sg13g2_buf_4``, since two such pins on a leaf of
``sg13g2_buf_2`` came to 0.172 ns of slew at typical (anode-2.0-dev2). The released partition is run anode-2.0-dev3.
The top's development layouts (runs top-2.0-dev1 to dev7 on the first partition, and top-2.0-dev9 on the released one)
showed four aims of the top's clock stage to be wrong for the new partition, and the stage now:

- taps no gate or free group inside another free group's tree, because the sizing step resized the roots that the
  trial's landing group hung below; a stream macro's clock pin may still be, and the buffer that drives it is at
  least ``sg13g2_buf_4``, since a macro pin on a leaf of ``sg13g2_buf_2`` gave two registers 169 ps of slew at typical
  (top-2.0-dev2, against 150 ps);
- aims the branches whose registers capture partition outputs or the time stamp and push pins 0.06 ns (slow) and
  0.025 ns (fast) ahead of their tree's mean, and sizes every branch to its aim; top-2.0-dev1 had put 15 hold delay
  cells on partition outputs, where none may stand;
- takes the partition registers' mean from the partition's views stage (the model's longest clock tree path less the
  gap between the latest register and the mean, 0.33 ns at slow and 0.14 ns at fast) instead of the longest path
  alone, which had put the top's own registers 0.089 ns after the partition registers at fast (top-2.0-dev1);
- adds the trunk's measured extraction offset (0.20 ns at slow, 0.09 ns at fast: the partition clock pins come that
  much later in the sign-off's extraction than in the stage's estimate) and aims the local trees 0.05 ns ahead at fast,
  for the window of 0.05 ns early to 0 ns late (top-2.0-dev3 came 0.091 ns early without the offset, top-2.0-dev4
  0.032 ns late when aimed 0.025 ns ahead, top-2.0-dev5 0.008 ns late when aimed 0.05 ns ahead, and top-2.0-dev6,
  aimed 0.1 ns ahead at slow too, 0.053 ns early). The roots' alignment moves in steps of one delay cell, about
  0.07 ns at fast, so none of these landed in the window; dev5's aims are kept, with no hold delay cell on partition
  ports and +0.042 ns of hold at fast, against dev6's +0.026 ns. On the released partition the same aims put the top's
  registers 0.028 ns before the partition registers at fast (top-2.0-dev9, inside the window).

Targets
~~~~~~~

Measured by the project's own scripts on the sign-off's extraction at slow unless named, each beside release 1.4's
figure from the same script (runs anode-18 and top-16):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 target
     - Release 1.4
   * - ``clk_core`` / ``clk_axi`` period, functional mode
     - 8.000 / 16.000 ns, SIGNOFF PASS at both levels
     - 8.695 / 17.39 ns
   * - setup slack at slow: partition, top, flat across both
     - at least +0.05 ns each
     - +0.809, +0.837, +0.809 ns
   * - hold slack at fast: partition, top, flat
     - at least +0.02 ns each; no hold delay cell on a partition port
     - +0.131, +0.002, +0.003 ns; none
   * - worst time stamp, push, SRAM read data, bank B2, AXI4-Lite, host stream and crossing paths
     - each named with its slack at slow
     - by the same script, above
   * - partition: ``clk_core`` pin to registers, mean
     - at most 1.6 ns
     - 1.520 ns
   * - partition: port registers against the register mean, fast
     - within 0.03 ns
     - -0.004, +0.001 ns
   * - partition: SRAM clock pins ahead of their feeding and capturing registers, slow and fast
     - 0 to 0.15 ns
     - +0.006 to +0.174 ns
   * - top: port to the partition registers, mean
     - at most 2.9 ns
     - 2.729 ns
   * - top: own ``clk_core`` registers' mean against the partition registers' mean, fast
     - from 0.05 ns early to 0 ns late
     - -0.017 ns
   * - top: ``clk_axi`` registers against their ``clk_core`` partners, slow and fast
     - within 0.10 ns
     - -0.091, -0.081 ns
   * - clock slew, own check, both levels
     - every clock pin within its limit at each corner and mode
     - met
   * - partition / top clock group power, typical
     - at most 3.364 / 3.388 mW
     - 3.095 / 3.117 mW
   * - partition / top total power, typical
     - at most 17.73 / 79.29 mW (above)
     - 16.148 / 72.039 mW
   * - hold delay cells: partition, top
     - at most 1,174 and 387
     - 1,174 and 387
   * - static drop per level
     - within 1.5%
     - 0.065%, 0.105%
   * - throughput, read-modify-write latency, lock update (bench)
     - 4 events a cycle (500 million a second), 4 cycles, within 256 cycles
     - 4, 4, 141

The port budgets, scan shift of every chain on both final netlists, TopMetal2 spacing, DRC, LVS, the top's extra DRC
rules, the withdrawn macro in no netlist, the outline goals and 30 spares within 100 um hold as before. Cells are
counted by class at both levels against release 1.4, with the function cells' growth from resizing stated.

115 MHz check
~~~~~~~~~~~~~

Release 2.0 changes no port budget, uncertainty or derate, so it meets every timing target of the 115 MHz grade as
well. ``make timing-115-anode`` and ``make timing-115-top`` time the release 2.0 layouts at 8.695 and 17.39 ns under
configurations of their own (``signoff/gsac_anode_115.toml`` and ``signoff/gadulka_sac_115.toml``, with design files
at those periods), each with its own output folder. The check runs once, and the run record names it.

Release 2.1
-----------

Release 2.1 mends three port-level defects of the function that release 2.0 was laid out from, at the 125 MHz grade.
The top is laid out anew from the mended RTL by release 2.0's flow. The partition's RTL is unchanged, so its layout is
release 2.0's, rebuilt by the same flow and checked against its digests.

Mended function
~~~~~~~~~~~~~~~

- An AXI reset clears the pending set on the ``clk_axi`` edge on which it is asserted, and the core cancels the
  pending apply one ``clk_core`` edge later, so a commit in that cycle could take the cleared set and set
  ``CAL_VALID``. No commit takes the pending set while the synchronized AXI reset is asserted. The core samples that
  reset over the same timed path as the cancel.
- ``READOUT_BUSY`` falls when the last word enters the stream FIFO, which can still hold 512 words besides the three
  that the host side has read ahead, so a host reset must abort a readout until the host has taken its last word. The
  read pointer that the core follows steps when the host takes a stored word, and a fetch pointer addresses the
  macros for the read-ahead. ``gsac_readout`` keeps a readout open until the level that it sees is zero, and a host reset
  while it is open sets ``READOUT_ABORT``. The open flag lags the level by a cycle, so the level that the reset
  clears never closes it before the abort is taken.
- ``COMMAND`` is a core-side register, so a write during a core reset answers SLVERR and is not carried out, an
  ``APPLY`` included.
- ``REVISION`` reads 0x0001_0003 (minor 3), so software tells this function from 0x0001_0002.

What stays
~~~~~~~~~~

The clocks, budgets, uncertainty, derates and corners of release 2.0, both levels' pins, pin order and outlines, the
floorplan, the power grid, the clock structure and the clock aims of release 2.0, spares and decap. The targets are
release 2.0's table (section Release 2.0, Targets), and release 2.1's figures are measured by the same scripts. The
top's routed hold repair margin rises from 0.06 to 0.08 ns, because the sign-off's extraction reads about 0.055 ns
less hold than the flow's on the lock update's gated branches, and release 2.0's top signed off at +0.007 ns
against the 0.02 ns target. Each clock gate of the top joins the local ``clk_core`` tree on the side of its
registers' mean position rather than of its own, since the clock stage moves it there.


Integration notes
=================

This page is for the engineer who places Gadulka-SAC in the acquisition chip. It lists what you receive, how the
block is clocked, reset, powered and tested, and what you must provide around it. The ports and registers are
specified in *Gadulka-SAC interface*, and the structure and floorplan in *Gadulka-SAC specification*.

The tables under ``doc/generated`` are written from the final layouts and the sign-off runs of both levels by
``make integration-figures ANODE_RUN=NAME TOP_RUN=NAME``, where each name is the run record of a passing sign-off
run. The heading of each table names its runs, and the file names the commit. The target refuses to write anything if
a sign-off run judged a layout, view or constraint file other than the one in the build, if a figure that it reads is
missing, or if its own timing sessions disagree with sign-off on the mean clock arrival by more than 10 ps. On a
development layout it also takes a partial run of the sign-off's parasitics, slack, clocks and power checks, each of
which must have passed; such a run signs nothing off, and the tables here come from whole runs.
``make test-integration-figures`` shows it refusing a report without a field, a report of another layout, an open
report whose power check failed and a partial report without its parasitics check.

Hand-off views
--------------

You receive the views of both levels in ``build/handoff``. ``make signoff`` builds both levels from a clean
checkout, signs each off and runs the project's own checks, the last of which is ``make handoff``. ``make handoff``
alone collects the views as the flows and the sign-off runs last wrote them, and rebuilds nothing. It fails, and
leaves the previous hand-off in place, if an item is missing, if a view is older than its level's routed database, or
if a netlist names the withdrawn macro. ``build/handoff/manifest.tsv`` lists every file with its level, kind, corner,
source and SHA-256.

The paths below are relative to ``build/handoff``. CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``gsac_anode``
     - Top ``gadulka_sac``
   * - GDS
     - ``gsac_anode/gsac_anode.gds``
     - ``gadulka_sac/gadulka_sac.gds``, with the partitions and the SRAMs merged in
   * - LEF abstract
     - ``gsac_anode/gsac_anode.lef``
     - ``gadulka_sac/gadulka_sac.lef``
   * - Liberty timing model
     - ``gsac_anode/gsac_anode_CORNER.lib``
     - ``gadulka_sac/gadulka_sac_CORNER.lib``
   * - netlist
     - ``gsac_anode/gsac_anode.v``
     - ``gadulka_sac/gadulka_sac.v``
   * - SPEF
     - ``gsac_anode/gsac_anode_CORNER.spef``
     - ``gadulka_sac/gadulka_sac_CORNER.spef``
   * - SDC, one a mode
     - ``gsac_anode/gsac_anode_func.sdc``, ``gsac_anode/gsac_anode_shift.sdc``
     - ``gadulka_sac/gadulka_sac_func.sdc``, ``gadulka_sac/gadulka_sac_shift.sdc``
   * - kit set-up script
     - ``kit/install_kit.py``, for both levels
     -

The GDS and the netlist come from each level's routed layout. The netlist contains the fill cells. Each Liberty
model is written from the routed database with the sign-off's extraction of its corner, one corner to a session,
under the functional clocks and the port budgets below. The inputs have no driving cell in the models, so your own
drivers are added at chip level. The top's models hold ``test_mode`` low and keep the arcs of ``scan_en``. Exceptions
with ``-through`` or ``-to`` are not carried into a model, so a model can be slightly pessimistic. The SPEF files are
the sign-off run's extraction of the layout handed over, at each corner. The manifest's source column says so, and
the hand-off falls back to the flow's own single-corner extraction, under the same names, only when the sign-off run
judged another layout.

Layers over each level
~~~~~~~~~~~~~~~~~~~~~~

Each LEF abstract obstructs every layer that its level uses over the whole outline, less the pin shapes of that
layer, and leaves a layer with no shape of the level free. ``scripts/abstract_lef.py`` cuts the layout tool's
abstract back in this way and checks the result against the level's GDS: no drawn shape uncovered, no pin under an
obstruction, no obstruction on an empty layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over a ``gsac_anode`` partition
     - Over the ``gadulka_sac`` top
   * - Metal1, Metal5, Via1 to Via4, TopVia1
     - closed
     - closed
   * - Metal2, Metal4
     - closed, but for the signal pins (0.2 x 0.72 um) on the south edge
     - closed, but for the test pins on Metal2 on the south edge
   * - Metal3
     - closed
     - closed, but for the signal pins on the west and east edges
   * - TopMetal1
     - closed, but for the VDD and VSS stripes (5 um, full height)
     - closed
   * - TopVia2, TopMetal2
     - free
     - closed, but for the VDD and VSS straps (12 um, full width)

Reach a signal pin on its own layer from outside its edge. Inside the top, the partitions' stripes are joined from
TopMetal2 by TopVia2, and the top routes signals on Metal1 to Metal5 only. Over the top, a chip may route nothing:
SG13G2 has no layer above TopMetal2, so the straps are reached on TopMetal2 at the west and east edges, where VDD
lies at y = 78.84 + 90k um and VSS at y = 33.84 + 90k um (k = 0 to 28).

The router reports a few Metal4 spacing markers at partition pins in the top's detailed route, where a wire's last
jog lands beside the pin against the obstruction around it. The partitions have no metal there, and the kit's DRC
of the merged GDS, extra rules included, finds nothing.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

Each hand-off SDC stands alone: it sources nothing, and holds the clocks, uncertainty, derates, driving cells,
loads, case analysis and exceptions of its level and mode, each with its comment. The port budgets count from the
mean clock arrival at the level's registers on the final layout, as the specification defines them, and the file
gives that arrival as a ``-reference_pin``, the register clock pin nearest the mean at all corners together.
``make handoff-sdc`` writes them from the project's constraints on the sign-off's database, and its header names the
constraint files and the layout they were resolved on. ``make check-handoff-sdc`` reads each in a clean OpenSTA
session with the handed-over netlist, SPEF and Liberty only, and compares every worst slack with the sign-off's. The
sign-off picks the reference pin at each corner alone, so the clean session can differ by a few ps where the clock's
registers spread most (``clk_host``).

.. include:: generated/handoff_sdc.rst

Partition timing model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-compare`` times the top once with the partition's Liberty model and once flat, with every partition as
its routed netlist and SPEF, and compares the worst slack through each boundary pin of the four instances. A positive
difference means that the model is optimistic there. The ports are grouped as stamps in (``ts_*``), calibration in
(``cal_valid``, ``coef_*``, ``coef_commit``, ``lock_lo``, ``lock_hi``), control in (``acq_enable``, ``rd_valid``,
``rd_word``), lock events out (``lock_*``), read data out (``rdata_*``), status out and the test ports. The test
ports' budgets move between the sessions, since flat timing also counts the partitions' registers in the mean clock
arrival, so their figures say less than the others.

.. include:: generated/model_compare.rst

The top's own models leave out the paths inside the top (only a minimum period per clock), the shift mode, the
phase relation between ``clk_core`` and ``clk_axi``, removal at the reset ports (cut in the views' constraints),
power, noise and ``max_fanout``. ``test_mode``, ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and the constant
response bits have no arc.

Memory release
--------------

The block uses RM_IHPSG13_2P_512x32_c2_bm_bist only, 16 in the partitions and 2 in the stream FIFO. The kit set-up
script installs the memory release into ``build/kit`` without the withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist, and
every flow step reads the kit from there only. ``scripts/check_withdrawn.py`` fails on any netlist that names the
withdrawn macro, and the flows run it on every netlist they write. Run the set-up script in your own build too, so
that nothing at chip level can instantiate the withdrawn shape.

The macro's datasheet and Liberty give no minimum cycle time, only a minimum clock pulse width of 0.4 ns, so the
125 MHz grade rests on the Liberty's clock-to-output (6.62 ns at slow with a typical load, 6.95 ns with the 5%
derate), setup and hold. At 8.000 ns the read data keeps 0.79 ns to its register plus the SRAM clock pin's lead, and at
about 7.4 ns no time would be left, which sets the ceiling of any grade of this block.

Kit set-up in a chip build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The script takes the SRAM release from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram`` and the standard cells from the
OpenROAD flow's platform copy in ``$FLOW_HOME/platforms/ihp-sg13g2``, so that your chip reads the same cell views as
the block was signed off with. Set both variables to your installation and give the script a folder of your build:

.. code-block:: sh

   PDK_ROOT=PDK FLOW_HOME=FLOW python3 kit/install_kit.py --out CHIP_BUILD/kit

It installs into ``CHIP_BUILD/kit.new`` first and swaps the folder in only when every check passes, so a failed run
leaves the previous kit in place. It exits with an error if a source file is missing, if any installed file still
names the withdrawn macro, or if a view of RM_IHPSG13_2P_512x32_c2_bm_bist is missing. The kit holds ``lef``,
``lib``, ``gds``, ``verilog`` and ``cdl`` folders and a ``manifest.tsv`` with each file's SHA-256 and source. The last
line of a good run is ``kit: no file names RM_IHPSG13_2P_1024x32_c2_bm_bist``.

Point your chip's cell, memory and timing views at that folder only. The SRAM has no ``m40C`` view, so the fast
corner pairs the cells' ``fast_1p32V_m40C`` Liberty with the SRAM's ``fast_1p32V_m55C`` Liberty, as the block's own
sign-off did. Run ``scripts/check_withdrawn.py`` on every chip netlist that contains the block.

Clocks
------

Releases 2.0 and 2.1 are the 125 MHz grade, for a front end that samples at 4.0 GS/s. The 115 MHz grade (a front end at
3.68 GS/s, ``clk_core`` at 8.695 ns) is release 1.4, which make rebuilds from its commit (``make release-1.4``); its
views are that release's, and its figures are in release 1.4's notes. Release 2.1's layouts also meet every timing
target of the 115 MHz grade: the port budgets, uncertainty and derates do not change with the period, and
``make timing-115-anode`` and ``make timing-115-top`` time them at 8.695 and 17.39 ns (*Runs*, release 2.1).

.. list-table::
   :header-rows: 1

   * - Port
     - Period (release 2.1)
     - What you provide
   * - ``clk_core``
     - 8.000 ns (125 MHz)
     - 1/32 of the front end's sample clock, entering on the west edge
   * - ``clk_axi``
     - 16.000 ns (62.5 MHz)
     - ``clk_core`` divided by two, rising edges aligned with every other ``clk_core`` edge, entering on the east
       edge. The alignment you must keep at the ports is given under *clk_axi phase and skew*.
   * - ``clk_host``
     - 10 ns
     - the host link's clock, asynchronous to both

Scan shift runs every clock at 25 MHz (40 ns) in both grades. The hand-off SDCs set ``clk_core`` at 8.000 ns and
``clk_axi`` at 16.000 ns; every bound of one core period in them (the stream FIFO's crossings, the ``scan_en`` bound
into ``clk_host``) is that period, and the raw reset bounds are half a period of their clock.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The block has its own clock trees, so each clock port is a sink with a fixed insertion delay at each corner. Build your
tree to the ports with that delay as the sinks' own latency (a pin insertion delay or float pin on each port), so that
your registers that face the block's ports are balanced against the block's port registers. The port budgets count
from the mean arrival at those registers, which is the mean in the table for the top's own registers.

The table gives the rising arrival at every sink from the edge at the port, with the sign-off's extracted parasitics of
each corner and without the on-chip variation derate (the midpoint of the early and late arrivals). Each partition
has its own tree behind its ``clk_core`` pin. From release 1.3 a trunk of nine buffers reaches the four partition pins
within 15 ps of each other, and the top's own registers hang on local trees tapped from it and balanced against the
partitions' insertion delay, so the row *partition registers* is the arrival at the partition's pin plus the spread
of the partition's own tree at the same corner. Release 1.3 lowered every insertion delay of the top by about 1.8 ns
at slow, and release 1.4, whose partition reaches its registers in about 1.5 ns instead of 2.5 ns, by 0.75 to
0.9 ns more. Release 2.0's trees are laid out anew on the same structure, and release 2.1 lays out the top's trees
anew again on the partition of release 2.0. Its figures below differ from release 2.0's, so rebalance a chip tree that was built to an earlier release's figures. The last column is the mean register arrival that the sign-off run
reports, as a check on the session.

.. include:: generated/clock_insertion.rst

The tree is the same in scan shift, and only the period changes.

clk_axi phase and skew
~~~~~~~~~~~~~~~~~~~~~~

The block times every path between ``clk_core`` and ``clk_axi`` as one ``clk_core`` period, with both ports taken as
rising together on every other ``clk_core`` edge, and with the setup and hold uncertainty of 0.26 ns and 0.05 ns
already applied. Any offset between the two edges at the ports therefore comes out of the slack of these paths. A
``clk_axi`` edge that lags takes hold margin from paths into the AXI domain and setup margin from paths out of it, and
one that leads does the reverse. The table gives the worst slack each way at each corner and the offset that it
leaves.

.. include:: generated/clock_phase.rst

Your divider and its clock routing must bring each ``clk_axi`` rising edge to the block's port no earlier than the
*may lead by* figure of the row *all three* before the matching ``clk_core`` edge, and no later than the *may lag by*
figure after it, with your own skew, jitter and on-chip variation included, at every corner. The divider must never
drop or add an edge of ``clk_axi``, since the block has no synchronizer between the two domains.

``clk_host`` is asynchronous to both and needs no phase relation.

Resets
------

Every reset is active low and asynchronous at its port. Each clock must run while its reset is low, because the core
and AXI resets assert on clock edges, and each reset must stay low for at least four cycles of its own clock:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At release 2.1's periods
     - Asserts
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - 32 ns
     - on a ``clk_core`` edge, through a two-stage synchronizer
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - 64 ns
     - on a ``clk_axi`` edge, through a two-stage synchronizer
   * - ``rst_host_n``
     - 4 ``clk_host`` cycles
     - 40 ns
     - at once

Each reset is released through a two-stage synchronizer, so you can release it at any time relative to its clock.
The core domain takes its first time stamps and pushes on the fourth ``clk_core`` edge after ``rst_core_n`` rises.
*Gadulka-SAC interface*, section *Clocks and resets*, gives what each reset clears and leaves. The testbench's
``min_resets`` run applies every reset at its minimum length, alone and together.

In ``test_mode`` the synchronizers pass each reset port straight through, so hold all three resets high while the
chains shift.

Port timing
-----------

The budgets are the specification's, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``tsN_valid``, ``tsN_time``
     - ``clk_core``
     - 5.65 ns
     -
   * - ``push``
     - ``clk_core``
     - 4.3 ns
     -
   * - ``s_axil_*``
     - ``clk_axi``
     - 7.8 ns
     - 7.8 ns
   * - ``m_axis_*``
     - ``clk_host``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - the chain's clock, ``clk_core`` for the controls
     - 2.0 ns
     - 2.0 ns

Each port is driven by an sg13g2_buf_2 and loaded with 20 fF in the block's analysis. The reset ports are
asynchronous inputs.

The budgets are the same at 8.000 ns as at 8.695 ns, so the time left inside the block for a time stamp pin is
8.0 - 5.65 - 0.26 = 2.09 ns at 125 MHz (2.79 ns at 115 MHz), and for the push pin 3.44 ns (4.14 ns).

Inside the die, the partition's ports face the top's landing and control registers. At 8.000 ns the partition
keeps 2.94 ns of each cycle at its pins and the top 4.8 ns (release 1.4: 3.235 and 5.2 ns of 8.695 ns), so that the
two fit one cycle across the spine (*Gadulka-SAC specification*, Partition port budget split). A partition model used
in another top holds its ports to the 2.94 ns share.

Pins by edge
~~~~~~~~~~~~

The table gives each level's signal pins by the die edge they lie on, from the final DEF. The span runs over the
pins' centres along the edge, in um from the die's lower left corner. Ports are listed in their order along the edge,
north to south on the west and east edges and west to east on the others. The supply pins are straps across the
whole die.

.. include:: generated/pins.rst

Power
-----

The partitions build their grid on Metal5 and TopMetal1, with their supply pins on TopMetal1. The top adds TopMetal2
straps across the die, which are the block's supply pins. Feed VDD and VSS onto both ends of every strap, at the
west and east die edges, as the top's sign-off did. The static drop is held to 1.5% in each level, 3% in all.

.. include:: generated/power.rst

Each figure was made as follows:

* *Sign-off total* is the sign-off's power check: the workload testbench run on the final netlist at the signed-off
  periods, with that level's extracted parasitics. It is reported for one mode and corner, in the row that holds it.
  The top counts each partition with its own run's figure.
* The functional rows come from a session of the router for each level and corner, on the final database with the
  sign-off's parasitics and Liberty of that corner. Every pin takes the activity that the sign-off's workload run
  wrote for it, so only the corner changes from one row to the next.
* The shift rows are an estimate, because no run simulates scan shift for power. The session holds the shift mode's
  constraints, with every clock at 25 MHz, and sets every flip-flop output and scan input to switch on half of the
  shift edges, as random fill does. Functional inputs, ``scan_en``, ``test_mode`` and the resets are static, and the
  analysis propagates the activity through the logic and into the SRAMs. Capture cycles are not estimated.
* The top's rows add four times the partition's row of the same mode and corner to the top's own cells, as sign-off
  does.

Glitches are counted in no row. The next table compares the session with the sign-off by group, at the sign-off's
mode and corner:

.. include:: generated/power_signoff.rst

The two differ in the flip-flops' internal power. OpenROAD, which the sign-off runs, gives about twice the clock-pin
power per flip-flop that the router's session gives from the same Liberty tables (4.93 against 2.44 uW for a
flip-flop whose data stays constant at 115 MHz). The kit's tables give about 0.021 pJ a cycle for such a flip-flop,
which is the session's figure, but the difference was not traced further. At the top, the macro group holds the four
partitions, so it carries their difference too. Take the sign-off totals as the upper bound at their corner, and
scale the session's rows by the same ratio for the other corners and modes.

Spare cells and decap
---------------------

Release 1.1 is an ECO of release 1.0's routed layouts, and both levels now carry spare cells and decap for later
metal-only changes. Each spare cluster holds a scan flip-flop, a clock gate, a NAND2, a NOR2, an AND2, an OR2, an
XOR2, an inverter, a MUX2 and a buffer, with a tie-high and three tie-low cells. Their inputs are tied, their
outputs are open, and they are on no scan chain. Every placed cell finds at least 30 spares within 100 um, but for the
cells named below. The top
also keeps, as spares, the released cells that the change left without a load, with their inputs tied low. The
decap fills the free sites that are left. Release 1.2's metal-only change takes 32 of the top's spares, 16 logic
cells and 16 buffers, and none of the partition's. From release 1.3 at the top and release 1.4 in the partition, each
level places its spares after timing repair and its decap in its final stage, in its own flow, with the same
clusters. In release 1.4, 4 of the partition's 16,002 function cells, hold delay cells that routing added after the
spares, find 27 to 29 spares within 100 um.

.. include:: generated/spares.rst

A metal-only change can use any of these cells. Connect a spare flip-flop's ``RESET_B`` to its register group's
reset and its scan pins into the chain of its clock, and give a spare clock gate ``scan_en`` on ``SCE``, as every
gate in the block has.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional use. In scan shift, hold ``test_mode`` high, drive ``scan_en``
high and run every clock at 25 MHz. Each chain lies within one clock domain, so no chain needs a lock-up latch. The
table is traced from the final netlists with ``test_mode`` and ``scan_en`` held high, and its last column names the
partition chains that the top's chains 0 to 7 pass through.

.. include:: generated/scan_chains.rst

Every register group with an enable is clocked through an sg13g2_slgcp_1 clock gate, whose test enable is
``scan_en``. Hold the resets high while the chains shift, as *Resets* explains. ``make check-scan-top`` shifts a
pattern through all twelve chains of the top's final netlist, with the ECO's registers in the chains of their
clocks (four on chain 10 and nine on chains 8 and 9). The spare flip-flops are on no chain.

After power-up
--------------

The SRAMs hold no defined value after power-up. Write ``COMMAND.CLEAR``, load and apply a coefficient set, then set
``CTRL.ACQ_EN``. Acquisition starts at the first push after the set has been committed.

From release 1.1, ``CTRL`` bits 7 to 4 are ``ANODE_DIS[3:0]``. Write them as 0 to acquire on all four anodes, as
release 1.0 software does, and set a bit to leave out an anode whose TDC channel fails or turns noisy. The change
takes effect at the next push, and a readout sums the anodes that were enabled when it started (*Gadulka-SAC
interface*, Per-anode disable).

Software tells the releases apart by reading ``REVISION`` at 0x038. Releases 1.0 and 1.1 leave that offset unmapped
and answer SLVERR, releases 1.2 to 2.0 answer OKAY with 0x0001_0002 and release 2.1 with 0x0001_0003, also while the
core domain is in reset. From release 2.1 a ``COMMAND`` write while the core is in reset answers SLVERR and is not
carried out, so write it again after the reset, and ``STATUS.READOUT_ABORT`` after a host reset tells you that the
host did not receive the whole spectrum, even when ``READOUT_BUSY`` had already fallen. From
release 1.2 ``STATUS`` also shows the applied mask and the mask of the last accepted readout
(*Gadulka-SAC interface*, Reading the masks).

Open items
----------

* The kit's density rules fail at the top, because neither level carries metal or Activ fill, which is left to the
  chip's finishing step (*Runs*, top-09 extra DRC). Extract the chip's parasitics again after fill.
* 140 compare points of the partition's RTL check rest on 20,000 random cycles, not on proof.
* The counters' saturation at 2\ :sup:`32` is reached by no bench run, so a drop counter's saturation mutant
  survives at the top. The lock tracker's overflow at 2\ :sup:`24` is reached only by two extra runs of the top's
  bench, which the sign-off's coverage and mutant checks take but gate simulation and a release's checks do not.
  The other survivors change no output that any input can reach. *Verification* gives the reason for each.
* Power in scan shift is a vectorless estimate, and capture cycles are not estimated. The router's session and the
  sign-off disagree on the flip-flops' clock-pin power by about a factor of two, as given under *Power*.
* The insertion delay of the partitions' registers seen from the top's ``clk_core`` port is the sum of the two
  levels' sessions, not a flat timing of both.
* The router ends the top's detailed route with a few Metal4 spacing markers against the partition abstract's
  obstruction beside a pin. The merged GDS passes the kit's DRC there.
* Release 1.1's ECO rerouted 2,833 of the top's nets and 656 of the partition's beside its new wires, more than it
  touched. Take the extraction of the 1.1 layouts, not of 1.0's.
* Each stand-alone hand-off SDC counts a port budget from one reference register for all three corners, where the
  sign-off picks the register nearest each corner's mean. Release 2.1's files agree with the sign-off within 1.9 ps,
  but a layout whose registers spread more, as release 2.0's top did, can differ by more than the check's 10 ps.
* The spare cells are about 10% of each level's cells, above the 4% of the plan, because the need for 30 spares within
  100 um of every placed cell sets their count.

Flat timing and level figures
=============================

Gadulka-SAC is closed in two levels: four hardened ``gsac_anode`` partitions (``u_anode0`` to ``u_anode3``) and the
``gadulka_sac`` top around them. Sign-off times each level alone. At the top, each partition is timed by its Liberty
model, so the top's slack leaves out the paths inside the partitions, and its clock skew and latency count only the
top's own registers. Two checks of the project's own cover that gap. ``make flat-timing`` times the whole design with
every partition as its routed netlist, and ``make measure-anode`` and ``make measure-top`` count each level's cells
and measure its clock trees. Both run in the router, with OpenROAD commands only (``flow/checks/``), and write
their results under ``build/checks/``.

Flat timing
-----------

The check links the top's netlist with the partition's netlist, so that every anode instance is timed cell by cell.
It reads the top's parasitics, then the partition's parasitics into each of the four instances, and the top's SDC of
the mode, with the clock trees taken as built. Clocks are propagated through the top's tree and on through each
partition's tree, so a path from a landing register into a partition sees both. Every mode and corner runs in a
session of its own, as in sign-off, so that no two corners mix their clock latencies.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Corners
   * - ``func``
     - ``constraints/gadulka_sac/func.sdc``
     - ``slow_1p08V_125C`` with maximum RC, ``fast_1p32V_m40C`` with minimum RC
   * - ``shift``
     - ``constraints/gadulka_sac/shift.sdc``
     - the same

The corner names are sign-off's, and so are the RC corners, because the parasitics are the ones that sign-off
extracted. Each corner reads the kit's cell Liberty and the SRAM's Liberty of that corner. The SRAM has no
``m40C`` view, so the fast corner uses its ``fast_1p32V_m55C`` view.

Running it
~~~~~~~~~~

Run the whole sign-off of both levels first. Flat timing then reads their output folders:

.. code-block:: sh

   make flat-timing

Every input is a make variable, so you can point the check at other files. Keep each netlist together with the
parasitics that were extracted from the same layout, or the names will not match and the annotation check fails.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FLAT_TOP_RUN``
     - ``build/signoff/gadulka_sac``
     - sign-off output folder of the top
   * - ``FLAT_ANODE_RUN``
     - ``build/signoff/gsac_anode``
     - sign-off output folder of the partition
   * - ``FLAT_TOP_NETLIST``, ``FLAT_ANODE_NETLIST``
     - ``layout/final.v`` in each run
     - netlists (the flows' ``final.v`` can stand in)
   * - ``FLAT_TOP_PARASITICS``, ``FLAT_ANODE_PARASITICS``
     - ``parasitics`` in each run
     - folders that hold ``CORNER.spef``
   * - ``FLAT_PARASITICS_u_anodeN``
     - unset
     - a folder of parasitics for one instance alone
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift``, ``slow_1p08V_125C fast_1p32V_m40C``
     - the runs
   * - ``FLAT_REPORTS``
     - ``build/checks/flat_timing``
     - output folder

A run of one mode and corner takes about 15 seconds at four threads.

Results
~~~~~~~

``summary.tsv`` holds one row for each mode and corner, and make prints it as a table. Times are in ns.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``setup_wns_ns``, ``hold_wns_ns``
     - worst negative slack (0 when every path meets)
   * - ``setup_tns_ns``, ``hold_tns_ns``
     - total negative slack
   * - ``setup_worst_ns``, ``hold_worst_ns``
     - worst slack, positive or negative
   * - ``verdict``
     - ``pass``, ``fail`` or ``error:`` with the reason

Setup includes recovery and the ``set_max_delay`` bounds of the crossings and resets, and hold includes removal. For
each run the folder also holds ``MODE.CORNER.paths.rpt`` (up to ten setup and ten hold paths of each path group,
sorted by slack), ``MODE.CORNER.annotation.rpt`` (drivers without parasitics) and ``MODE.CORNER.log``.

The check fails in any of these cases:

* a netlist, parasitics file, Liberty file or SDC is missing,
* the netlists do not link as ``gadulka_sac``, or an instance named for parasitics does not exist,
* a driver that reaches any load has no parasitics or only part of them,
* a slack report cannot be read,
* any worst slack is negative.

Drivers that reach nothing (the SRAMs' unread port A outputs, unused address bits) have no wire and are not held to
the annotation check. A net that crosses a partition edge gets its top part from the top's file and its inner part
from the partition's file, so a missing or misnamed partition file shows up as unannotated drivers.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Only the top's SDC is read. The partition's own constraints, such as its 4 ns bound on ``rst_core_n``, do not apply
  in the flat run, where the top's reset bound covers the same wire.
* Port budgets count from the mean clock arrival of every register, the partitions' included, where the top's
  sign-off counts only the top's own registers. Port paths can therefore differ from sign-off by a little.
* The typical corner, slew, capacitance and fanout limits, and pulse width. Sign-off judges these at each level.
* Coupling capacitance is counted to ground, as in sign-off.

Level figures
-------------

``measure-anode`` and ``measure-top`` read a level twice. The first placement gives the starting utilization, and a
stage after the clock tree gives the clock figures at the slow and fast corners. Each stage can be a database or a
DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``standard_cells``
     - placed instances of class CORE, including flops, clock and repair buffers, hold delay cells and tie cells
   * - ``fill_and_decap_cells``, ``tap_cells``, ``antenna_diodes``
     - counted apart (LEF classes CORE SPACER, CORE WELLTAP and CORE ANTENNACELL), never as standard cells
   * - ``macros``, ``macro_area``
     - instances of class BLOCK (the SRAMs, and at the top also the partitions), in all and by master
   * - ``utilization``
     - standard-cell area over the core area less the macro area, in %
   * - ``insertion_min``, ``insertion_mean``, ``insertion_max``
     - clock arrival at the sinks, each sink's arrival taken midway between its early and late rising arrival
   * - ``insertion_spread``
     - ``insertion_max`` less ``insertion_min``
   * - ``path_skew``
     - the worst setup skew that ``report_clock_skew`` gives between registers joined by a path, with uncertainty and
       CRPR
   * - ``sinks``
     - number of sinks in the group

The specification gives utilization as it stands before the clock tree and repair (*Gadulka-SAC specification*,
Floorplan), so only the ``place`` row of it is held to the 52% start. The row of the later stage shows what the tree,
repair and routing added.

Clock figures are given per clock and per group of sinks.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
   * - ``registers``
     - clock pins of the flops (clock gates are not sinks)
   * - ``macros``
     - clock pins of the SRAMs
   * - ``partition_pins``
     - at the top, the partitions' ``clk_core`` pins
   * - ``partition_registers``
     - at the top, each partition pin's arrival plus the clock tree delay inside the partition
   * - ``all``
     - registers, SRAMs and, at the top, the partition registers

The delay inside a partition comes from its timing view at that corner (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk_core``), read at the slew that the pin sees. Compare ``partition_registers`` with
``registers`` to see how well the top's tree is balanced against the partitions.

``path_skew`` can read far above ``insertion_spread``. It also counts the clock gating checks, whose capture pin is
the gate's clock input, early in the tree, and it adds the setup uncertainty.

Running it
~~~~~~~~~~

.. code-block:: sh

   make measure-anode
   make measure-top

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``MEASURE_ANODE_PLACED``, ``MEASURE_TOP_PLACED``
     - ``build/release-1.0/build/gsac_anode/place.odb``, ``build/release-1.0/build/gadulka_sac/place.odb``, release
       1.0's first placement, which the ECO keeps
   * - ``MEASURE_ANODE_STAGE``, ``MEASURE_TOP_STAGE``
     - ``build/gsac_anode/final.odb``, ``build/gadulka_sac/final.odb``
   * - ``ANODE_VIEWS``
     - ``build/gsac_anode/views`` (the partition's timing views, for the top)
   * - ``MEASURE_REPORTS``
     - ``build/checks/measure``

To measure an earlier stage, give it by name, for example ``make measure-top
MEASURE_TOP_STAGE=build/release-1.1/build/release-1.0/build/gadulka_sac/repair.odb``. A DEF is read with the kit's LEF, and at the top with the
partition's LEF as well. The script prints the two tables and writes ``LEVEL.tsv`` with the columns ``level``,
``stage``, ``corner``, ``clock``, ``group``, ``figure``, ``value`` and ``unit``. The group is the group of sinks, or the
master for the macro counts of each master. It fails if an input is missing, if the
router stops, or if a line of the layout script's output cannot be read.

What it leaves out
~~~~~~~~~~~~~~~~~~

* A routed stage is extracted with the kit's reference rules at nominal RC, and an earlier stage is estimated from the
  placement. Sign-off's maximum and minimum RC corners are not applied, so the figures are a little low at the slow
  corner and a little high at the fast one. Flat timing uses sign-off's own parasitics.
* Only the clocks of the ``func`` mode are measured.
* The delay inside a partition is taken from its view without derates, and ``partition_registers`` counts each
  partition once in its mean, however many registers it holds.
* Registers on a falling clock edge would stop the run. The design has none.

Tests of the checks
-------------------

``make test-flat-timing`` and ``make test-measure`` each run a good case, which must pass, and then cases that must
fail with a given message.

.. list-table::
   :header-rows: 1

   * - Target
     - Case
     - Expected failure
   * - ``test-flat-timing``
     - parasitics of ``u_block1`` missing
     - ``missing input``
   * - ``test-flat-timing``
     - parasitics of ``u_block1`` without one of its nets
     - ``parasitics missing``
   * - ``test-flat-timing``
     - a chain of 24 buffers in front of the capture register, at a 2 ns clock
     - ``negative slack``
   * - ``test-measure``
     - a stage that does not exist
     - ``missing``
   * - ``test-measure``
     - a layout script whose core area line has lost its value
     - ``unparsed line``

The flat timing cases are a small hand-made design in ``tests/cases/flat_timing/`` (two instances of a register,
inverter and register block between two registers) with its own SDC. ``parasitics.py`` there writes a lumped SPEF for
every net of each case under ``build/checks/flat_timing_tests``, so the test needs only the kit. The level figure cases
run on the partition's first placement, which ``make place-anode`` builds.

ECO figures
-----------

Release 1.1's ECO stage of each level writes ``eco.report.rpt`` in its own build, which release 1.2 rebuilds as
``build/release-1.1/build/LEVEL/eco.report.rpt``: the spare cells by type, the fewest and the mean
count of spares within 100 um of a placed function cell, the decap cells, the cells added and the fill removed, the
new cells whose box meets a Metal1 or Via1 shape of a signal net of the start, the start cells moved or removed, and
the start nets whose wiring changed. The stage fails if a new cell meets such a shape or a start cell moved.
``make test-eco-faults`` places a cell over a Metal1 wire and moves a start cell in a copy of the partition's start,
and shows the report and the DEF comparison (``tests/cases/eco_compare_def.py``) refusing both.

``make decap-capacitance`` takes each decap cell's transistors from the kit's CDL netlist, simulates the cell's
capacitance between VDD and VSS at 1 MHz with the typical MOS models at 1.2 V, and multiplies by the counts in
the reports. ``make eco-figures ECO_RUN=NAME`` writes both tables into ``doc/generated``.
``make test-decap-capacitance`` and ``make test-eco-tables`` show a report without its decap line and one whose spare
counts miss their total refused.

Metal-only ECO checks
---------------------

Release 1.2 changes only the top's metal and via layers, and these checks hold it to that and repeat the hand
mutation campaigns of its new logic.

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
     - Bad input it is seen to refuse
   * - ``make release-1.1``
     - the rebuilt release 1.1 against ``flow/release-1.1.digests.tsv``: the SHA-256 of each level's routed DEF and of
       every GDS layer, flattened and sorted, so that GDS dates and cell order do not count
     - ``make test-layout-digest``: a DEF with one byte changed, a GDS with one Activ shape moved by 0.48 um
   * - ``make check-eco-patch``
     - release 1.1's final netlist with the patch against the new synthesis, every register of the AXI slave under
       65,536 random patterns
     - ``make test-check-eco-patch``: the patch with two mask bits swapped
   * - the ECO stage's DEF comparison (``scripts/def_splice.py compare``)
     - every cell, pin and special net of the final DEF equal to release 1.1's, and no net changed but those routed
     - ``make test-eco-splice``: a final DEF with one cell moved, and one with a net changed that was not routed
   * - ``make check-masks-top``
     - every base layer of the top's GDS equal to release 1.1's digests, and the metal and via layers that change
     - ``make test-layout-digest``: the moved Activ shape, and a moved Metal1 shape listed as a changed mask
   * - ``make check-partition-copy``
     - the partition's DEF and every GDS layer equal to release 1.1's digests, beside its ``frozen`` check, which
       compares it with release 1.0's partition as release 1.1 did
     - ``make test-layout-digest``
   * - ``make check-release-digests``
     - both levels' DEF and every GDS layer equal to release 1.2's committed digests (``runs/release-1.2.digests.tsv``)
     - ``make test-layout-digest``
   * - ``make hand-mutants``
     - the hand mutation campaigns of releases 1.1, 1.2 and 2.1 and of the lock count overflow: every mutant in
       ``tests/cases/hand_mutants.toml`` caught by a main run of the top's bench, or by an extra run once it survives
       them, unless it carries a written reason why no read can see it (*Verification*)
     - ``make test-hand-mutants``: a mutant with its catching run left out, and a lock count mutant without the extra
       runs
   * - ``make check-lef-top`` (run by ``make handoff``)
     - the top's abstract equal to release 1.1's, pin by pin and shape by shape
     - ``make test-check-lef-top``: a copy with one supply shape moved by 1 um

The digests follow KLayout's text form of each polygon, so a new KLayout that writes them otherwise makes the
check fail, and the digests must then be taken again from a rebuild that is trusted.

Clock and hold figures of the top
---------------------------------

Release 1.3 rebuilds the top's clock trees, and its targets are judged on figures that the project's own scripts take
from a routed layout and the sign-off extraction of that layout, each beside release 1.2's figure from the same
scripts. ``make clock-figures-top`` writes them, and ``make check-clock-slew-top`` holds every clock pin to its slew
limit. Both run the router with OpenROAD commands only (``flow/checks/clock_figures_session.tcl``), one session for
each mode and corner, up to four sessions side by side at one thread each.

A session reads the corner's cell, SRAM and partition Liberty, the layout database and the corner's SPEF, and then
the mode's SDC as sign-off does: with the trees taken as built, the clocks propagated, on-chip variation, recovery,
removal and clock gating checks on, and the SPEF read once more after the SDC. The extraction must be of the same
layout, so the script compares the digest of the DEF beside the database with the one that the extraction's sign-off
report lists, and stops if they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Mode and corners
     - How it is taken
   * - ``clk_axi`` alignment
     - func, slow and fast
     - Mean rising clock arrival, midway between early and late, of the ``clk_axi`` registers that have a setup path to
       or from a ``clk_core`` register, of those ``clk_core`` registers, their difference, and the mean of every
       ``clk_axi`` register. Registers are counted as the SDC's port budgets count them: rising edge, no macro and no
       clock gate. Paths into a clock gate's enable, a partition pin or an asynchronous pin do not count.
   * - hold delay cells on the time stamp and push ports
     - func, slow
     - Every ``sg13g2_dlygate*`` cell on the late path from each ``ts*`` and ``push`` port to each register or clock
       gate that it reaches first, with its late cell delay (the 1.05 derate included, as setup is timed). Buffers on
       the path are given apart. A port's row is its path with the most delay-cell delay.
   * - hold delay cells at the partitions' ports
     - func, slow
     - Every ``sg13g2_dlygate*`` cell found by walking the database net by net through buffers and delay cells only,
       back from each partition input pin and forward from each output pin, with its cell delay on the worst late
       path through it. Each direction counts a cell once.
   * - clock slew
     - func and shift, slow, typical and fast
     - The slew at every pin of each clock's network: port, port buffers, tree buffers, clock gates, antenna diodes,
       register, SRAM and partition clock pins.

A pin's slew limit is the timer's own: the Liberty ``max_transition`` of the pin, or the default of its library where
the pin has none, or the SDC's ``set_max_transition`` where that is tighter. At the typical corner, register and
SRAM clock pins are held to 0.150 ns, the specification's clock pin slew limit, where that is tighter still.

Running it
~~~~~~~~~~

Run make's extraction of the final layout (the ``rc`` rule of the top's flow) first, then:

.. code-block:: sh

   make clock-figures-top CLOCK_FIGURES_RUN=top-15
   make check-clock-slew-top
   make test-check-clock-slew-top

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CLOCK_FIGURES_DB``
     - ``build/gadulka_sac/final.odb``, with ``final.def`` beside it
   * - ``CLOCK_FIGURES_RC``
     - ``build/gadulka_sac/rc/parasitics``, whose parent folder holds the extraction's ``report.json``
   * - ``CLOCK_FIGURES_RUN``
     - none; the run record name of the layout, for the table's heading
   * - ``CLOCK_FIGURES_RST``
     - ``doc/generated/clock_figures.rst``
   * - ``ANODE_VIEWS``
     - ``build/gsac_anode/views``

The tables go to ``build/checks/clock_figures/``: ``alignment.tsv``, ``port_delay_cells.tsv`` (one row a port),
``port_paths.tsv`` (every path with its cells), ``partition_summary.tsv``, ``partition_delay_cells.tsv``,
``clock_slew.tsv`` (pins checked, worst slew and least margin for each mode, corner and clock),
``clock_slew_pins.tsv`` (every pin with its limit) and ``sessions.tsv`` (the time of each session). The session logs
are in ``sessions/``. A run of all six sessions takes about 15 seconds.

Both targets fail if an input is missing, if the extraction is of another layout, if a driver with a load has no
parasitics, if a session stops or writes a line that cannot be read, if a figure finds nothing (no register on a
clock, no path from a port, no partition pin, no pin of a clock's network) or if the timer gives a clock pin no slew
limit. ``clock-figures-top`` lists the clock pins over their limit in its table and passes.
``check-clock-slew-top`` names each of them and fails.

``make test-check-clock-slew-top`` copies the slow SPEF with the first net that drives the clock pins of two
registers loaded to 5 pF (``tests/cases/clock_slew_faults.py``), runs the check at func and the slow corner on it,
and passes only if the check fails and names every register clock pin on that net.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The partitions' own registers are in no figure. A partition pin is a sink of the slew check, but the 0.150 ns limit
  is not applied to it, because its tree continues inside the partition.
* Clock arrivals come from the router's timer and can differ from sign-off's by about 1 ps. Release 1.2's mean
  arrival of all ``clk_axi`` registers is 5.535 ns at slow against sign-off's 5.534 ns.

Release 1.2's figures
~~~~~~~~~~~~~~~~~~~~~

Run on release 1.2's layout (run top-14) and the sign-off extraction of it:

.. include:: generated/clock_figures_1.2.rst

Release 1.3's figures
~~~~~~~~~~~~~~~~~~~~~

Run on release 1.3's layout (run top-15, clean-06) and the sign-off extraction of it. Release 1.2's
``u_stream_fifo.u_lane1/u_macro/B_CLK`` had 0.227 ns of slew at typical, over the clock-pin limit, where the sign-off's
clock check judges register pins alone; in release 1.3 the stream macros' clock pins are sinks of their trees, and no
pin is over its limit.

.. include:: generated/clock_figures.rst

Release 1.4's figures of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on release 1.4's top (run top-16, clean-08) and the sign-off extraction of it:

.. include:: generated/clock_figures_1.4.rst

Clock figures of the partition
------------------------------

Release 1.4 rebuilds the partition's clock tree, and ``make clock-figures-anode`` takes its figures from the final
layout and the sign-off extraction of it, by the same sessions as the top's (``flow/checks/clock_figures_anode.tcl``
beside the top's session script, ``scripts/clock_figures_anode.py``). ``make check-clock-slew-anode`` holds every pin
of the partition's tree to its slew limit at each mode and corner, and fails naming each pin over it.

.. list-table::
   :header-rows: 1

   * - Figure
     - How it is taken
   * - register insertion delay
     - mean, least and most rising arrival from ``clk_core`` at every standard-cell register clock pin, midway
       between early and late, and the spread (most less least), at slow and fast
   * - port registers
     - the registers that capture paths from the input ports (``rst_core_n`` and the scan and test inputs aside) and
       the registers whose outputs reach the output ports (``scan_out`` aside), each group's mean less the register
       mean
   * - SRAM clock pins
     - for each macro clock pin, the mean arrival of the registers that feed its port (address, data, enables and bit
       mask) and of those that capture its read data, less the pin's arrival
   * - clock tree buffers
     - every buffer of the tree by cell, and those that drive exactly one buffer, inverter or clock gate
       (delay-only)
   * - hold delay cells
     - instances named ``hold<N>`` (inserted by hold repair) and any other ``sg13g2_dlygate*``, split by whether an
       input port lies in their fan-in or an output port in their fan-out

``make test-check-clock-slew-anode`` loads one clock net of the slow and typical extraction with 10 pF (at 5 pF the
slow slew stays inside the partition's Liberty limit) and passes only if the check fails and names every register
clock pin on that net. The figures of release 1.3 (run anode-17) are in the specification's section *Release 1.4*,
and release 1.4's are below.

.. include:: generated/clock_figures_anode_1.4.rst

Release 2.0 checks
------------------

Path groups
~~~~~~~~~~~

``make path-groups-anode`` and ``make path-groups-top`` report the worst setup path at slow of each group that the
125 MHz grade tightens (``flow/checks/path_groups_anode.txt`` and ``path_groups_top.txt``: the conversion's multiplies,
SRAM read data, the bank's B2 select and add, the time stamp and push pins, the partition's other ports, AXI4-Lite,
``clk_axi`` to ``clk_core`` and back, the host stream, the stream FIFO's crossings, the partition boundary and the
resets). They read a sign-off run's layout as DEF and its extraction of the slow corner, time it in the functional mode
as the sign-off does, and write ``build/checks/path_groups/RUN/LEVEL.tsv``. With ``PATH_GROUPS_..._RC=placement`` they
read a stage's database with the flow's own estimate instead, as the trial did, and ``PATH_GROUPS_ROOT`` reads another
checkout's constraints (release 1.4's, for its figures). The script fails on a group whose pattern matches nothing, on
a group with no timed path and on a line it cannot read; ``make test-path-groups`` shows the first and the last.

Trial cost
~~~~~~~~~~

``make trial-cost-anode`` and ``make trial-cost-top`` count the cells of each master in the repair stage of this build
and of release 1.4's rebuild (``make release-1.4``), by role, before and after repair and as whole netlists, and price
the difference at release 1.4's mean power per master (``runs/release-1.4.prices-*.tsv``, from runs anode-18 and
top-16, scaled by 125/115). A master that the prices lack takes its function's power per unit area; with no kin it
fails, as ``make test-trial-cost`` shows. The figures are estimates: each cell is priced at its master's mean, not at
the activity of its net.

Frozen pins
~~~~~~~~~~~

The partition's floorplan places every signal pin from ``flow/gsac_anode/frozen_pins.tsv``, written from release
1.0's routed partition by ``scripts/frozen_pins.py`` (``make frozen-pins-anode``). ``make check-frozen-pins-anode``
compares the table with that DEF and fails on any pin whose layer, centre or size differs; ``make
test-check-frozen-pins-anode`` shows it refusing a copy with two pins swapped. The sign-off's ``frozen`` check judges the
routed partition against the same DEF.

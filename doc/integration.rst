Integration notes
=================

This page is for the engineer who places Gadulka-SAC in the acquisition chip. It lists what you receive, how the
block is clocked, reset, powered and tested, and what you must provide around it. The ports and registers are
specified in *Gadulka-SAC interface*, and the structure and floorplan in *Gadulka-SAC specification*.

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
   * - SDC
     - ``constraints/gsac_anode/func.sdc`` and ``shift.sdc``, with the files they source
     - ``constraints/gadulka_sac/func.sdc`` and ``shift.sdc``, with the files they source
   * - kit set-up script
     - ``kit/install_kit.py``, for both levels
     -

The GDS and the netlist come from each level's routed layout. The netlist contains the fill cells. The LEF abstract
obstructs every layer that its level uses over the whole block, and carries the supply pins (TopMetal1 straps for the partition,
TopMetal2 straps for the top). Each Liberty model is written from the routed database with extracted wires, one
corner to a session, under the functional clocks and the port budgets below. The inputs have no driving cell in the
models, so your own drivers are added at chip level. The top's models hold ``test_mode`` low and keep the arcs of
``scan_en``. Exceptions with ``-through`` or ``-to`` are not carried into a model, so a model can be slightly
pessimistic.

The SPEF files come from the sign-off run of the level when that run extracted exactly the layout handed over, which
is the case when its copy of the DEF is identical to the flow's. Otherwise the flow's own extraction is handed over
under each corner's name. It has a single RC corner. The manifest's source column says which one you have.

The SDC files source each other by paths from the hand-off folder, so read them with ``build/handoff`` as the working
directory. They also source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which is not included. The
manifest lists it with its SHA-256, and you must provide the same file.

Memory release
--------------

The block uses RM_IHPSG13_2P_512x32_c2_bm_bist only, 16 in the partitions and 2 in the stream FIFO. The kit set-up
script installs the memory release into ``build/kit`` without the withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist, and
every flow step reads the kit from there only. ``scripts/check_withdrawn.py`` fails on any netlist that names the
withdrawn macro, and the flows run it on every netlist they write. Run the set-up script in your own build too, so
that nothing at chip level can instantiate the withdrawn shape.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - What you provide
   * - ``clk_core``
     - 8.695 ns
     - 1/32 of the front end's sample clock, entering on the west edge
   * - ``clk_axi``
     - 17.39 ns
     - ``clk_core`` divided by two, rising edges aligned with every other ``clk_core`` edge, entering on the east edge.
       The block times paths between the two as one ``clk_core`` period, so the chip's divider and its clock routing
       must keep the two edges aligned within the 260 ps setup uncertainty.
   * - ``clk_host``
     - 10 ns
     - the host link's clock, asynchronous to both

Every clock must run while its reset is low, because the core and AXI resets assert on clock edges.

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

Each port is driven by an sg13g2_buf_2 and loaded with 20 fF in the block's analysis. The reset ports are
asynchronous inputs.

Inside the die, the partition's ports face the top's landing and control registers. The partition keeps 3.235 ns of
each cycle at its pins and the top 5.2 ns, so that the two fit one cycle across the spine.

Power
-----

The partitions build their grid on Metal5 and TopMetal1, with their supply pins on TopMetal1. The top adds TopMetal2
straps across the die, which are the block's supply pins. Feed VDD and VSS onto these straps. The static drop is
held to 1.5% in each level, 3% in all.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional use. In scan shift, hold ``test_mode`` high, drive ``scan_en``
high and run every clock at 25 MHz. There are 12 chains, each within one clock domain, so no chain needs a lock-up
latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Registers
   * - 0 to 7 (anode N: 2N, 2N + 1)
     - ``clk_core``
     - the partitions' flops
   * - 8, 9
     - ``clk_core``
     - the top's core-domain flops
   * - 10
     - ``clk_axi``
     - the AXI-domain flops
   * - 11
     - ``clk_host``
     - the stream's host-side flops

Every register group with an enable is clocked through an sg13g2_slgcp_1 clock gate, whose test enable is
``scan_en``. In ``test_mode`` every reset synchronizer passes its reset port through, so the resets must be held
inactive while the chains shift.

After power-up
--------------

The SRAMs hold no defined value after power-up. Write ``COMMAND.CLEAR``, load and apply a coefficient set, then set
``CTRL.ACQ_EN``. Acquisition starts at the first push after the set has been committed.

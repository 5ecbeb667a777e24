Integration notes
=================

This page is for the engineer who places Gadulka-SAC in the acquisition chip. It lists what you receive, how the
block is clocked, reset, powered and tested, and what you must provide around it. The ports and registers are
specified in *Gadulka-SAC interface*, and the structure and floorplan in *Gadulka-SAC specification*.

Hand-off views
--------------

``make handoff`` rebuilds every view from a clean checkout (it runs the whole flow of both levels).

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``gsac_anode``
     - Top ``gadulka_sac``
   * - GDS
     - ``build/gsac_anode/final.gds``
     - ``build/gadulka_sac/final.gds``, with the partitions and the SRAMs merged in
   * - LEF
     - ``build/gsac_anode/views/gsac_anode.lef``
     - ``build/gadulka_sac/views/gadulka_sac.lef``
   * - Liberty timing model
     - ``build/gsac_anode/views/gsac_anode_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``
     - ``build/gadulka_sac/views/gadulka_sac_{...}.lib``
   * - netlist
     - ``build/gsac_anode/final.v``
     - ``build/gadulka_sac/final.v``
   * - SPEF
     - ``build/signoff/gsac_anode/parasitics/CORNER.spef``
     - ``build/signoff/gadulka_sac/parasitics/CORNER.spef``
   * - SDC
     - ``constraints/gsac_anode/func.sdc``, ``shift.sdc``
     - ``constraints/gadulka_sac/func.sdc``, ``shift.sdc``
   * - kit set-up script
     - ``kit/install_kit.py``
     -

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

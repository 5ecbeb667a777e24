# Anode partition settings

set design gsac_anode
set build build/gsac_anode
set netlist $build/synth/gsac_anode.v
set sdc constraints/gsac_anode/flow.sdc

# Cells that layout must not add: a gate without a test enable, latches, three-state drivers, a keeper
set layout_dont_use {sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold}

# Inputs that the SDC bounds by set_max_delay alone, with no input delay
set asynchronous_inputs {rst_core_n}

# Setup
set site CoreSite
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5

# Floorplan: west column of macros, east column of logic
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_width 685.49
set sram_height 219.77
set row_height 3.78
set site_width 0.48
set die_margin_x 10.08
set die_margin_y 11.34
set band_rows 27
set macro_pair_gap 3.78
set macro_halo_pins 10.0
set macro_halo_side 20.0
# The synthesis at FIFO_DEPTH 64 reads as 271,344 um2 of cells once its 2,840 flops are scan flops.
# At 52% the core less the four macros (602,601 um2) is 521,815 um2, so the core is 1,124,416 um2.
# The macro column and the row between its pairs fix its height at 288 rows (1,088.64 um), which
# leaves 1,032.96 um (2,152 sites) of width, 705.49 um of it for the macros and their east halo.
set east_column_width 327.47
set target_utilization 0.52

# Floorplan: pins on the south edge of the east column, each then placed as in release 1.0's partition
set pin_layers {Metal2 Metal4}
set pin_edge_margin 10.0
set frozen_pins flow/gsac_anode/frozen_pins.tsv

# Power grid
set rail_width 0.44
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Scan
set scan_chains 2
set scan_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_strip_height 30.24
set sync_first_stage {*first_stage*}

# Placement
set place_density 0.62
set tie_fanout 8

# Clock tree: the cells' fanout limit of 8 binds the tree too
set port_buffer sg13g2_buf_2
set clock_gate_master sg13g2_slgcp_1
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_small_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffer_distance 151.2
set cts_max_skew 0.15

# Clock tree: the free registers' tree first, then each gated branch and macro clock pin tapped
# from it where its arrival meets the free registers. Gates whose registers lie in two regions
# are cloned, four registers or more to a clone.
set clock_band_height 20
set clock_clone_min 4
set cts_gated_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_gated_skew 0.05
set clock_gate_loads 4
set clock_gate_reach 60
set cts_free_root_buffer sg13g2_buf_4
set clock_free_group 48
set cts_free_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_tree_dont_use {sg13g2_buf_16 sg13g2_buf_8}
set cts_distribution_distance 700
set cts_distribution_root sg13g2_buf_4
set cts_distribution_buffer sg13g2_buf_8
set cts_free_skew 0.05
set sram_clock_lead {slow 0.08 fast 0.04}
set sram_port_inputs {A_CLK {A_DIN* A_ADDR* A_MEN A_WEN A_BM*} B_CLK {B_ADDR* B_MEN B_REN}}
set sram_port_outputs {A_CLK {} B_CLK {B_DOUT*}}
set tap_rounds 10
set tap_tolerance 0.03
set tap_fanout 8
set tap_reach 400
set tap_wire_delay {slow 0.0001 fast 0.00004}
set tap_reach_cost 0.00002
set tap_report_count 5
set tap_gain 0.01
set tap_moves 30
set tap_trials 24
set cts_gated_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# The least buffer that may drive an SRAM clock pin
set macro_clock_driver sg13g2_buf_4

# Timing repair after the tree. The SRAM inputs hold 0.85 to 1.03 ns at the slow corner and
# need delay cells; a hold margin of 0.1 ns leaves room for routing. Setup is repaired to 0.4 ns
# on the estimates, because the sign-off found +0.46 ns where repair to 0.1 ns left +0.68 ns
# estimated (run dev5), on a long datapath between two free groups.
set repair_corners {slow fast}
set setup_margin 0.4
set hold_margin 0.1

# Spare clusters after repair, and their reach (um)
set spare_cluster {
    flop sg13g2_sdfrbp_1 1
    clock_gate sg13g2_slgcp_1 1
    nand sg13g2_nand2_1 1
    nor sg13g2_nor2_1 1
    and sg13g2_and2_1 1
    or sg13g2_or2_1 1
    xor sg13g2_xor2_1 1
    inverter sg13g2_inv_1 1
    mux sg13g2_mux2_1 1
    buffer sg13g2_buf_1 1
}
set spare_share 0.04
set spare_need 30
set spare_radius 100

# Routing
set layer_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set route_hold_margin 0.15

# Fill cells, without decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Views for the top
set views $build/views
set views_sdc constraints/gsac_anode/views.sdc

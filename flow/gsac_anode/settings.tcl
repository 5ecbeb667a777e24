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

# Floorplan: pins on the south edge of the east column
set pin_layers {Metal2 Metal4}
set pin_edge_margin 10.0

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

# Timing repair after the tree. The SRAM inputs hold 0.85 to 1.03 ns at the slow corner and
# need delay cells; a hold margin of 0.1 ns leaves room for routing.
set repair_corners {slow fast}
set setup_margin 0.1
set hold_margin 0.1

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

# Top-level settings

set design gadulka_sac
set build build/gadulka_sac
set netlist $build/synth/gadulka_sac.v
set sdc constraints/gadulka_sac/flow.sdc

# Cells that layout must not add: a gate without a test enable, latches, three-state drivers, a keeper,
# and the longest delay cell. Hold repair took that cell (0.7 ns at slow) for misses of about 0.05 ns
# at fast on the time stamp inputs (run dev2); the clock stage's root chains name their cells.
set layout_dont_use {sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_dlygate4sd3_1}

# Hardened partition views, from the partition's own flow
set anode_master gsac_anode
set anode_views build/gsac_anode/views
if {[info exists ::env(ANODE_VIEWS)]} {
    set anode_views $::env(ANODE_VIEWS)
}
set anode_lef $anode_views/gsac_anode.lef
set anode_lib $anode_views/gsac_anode_slow_1p08V_125C.lib

# Setup
set site CoreSite
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5

# Floorplan: four partitions around a west-to-east spine
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set row_height 3.78
set site_width 0.48
# Die margins of whole sites and rows, so that the rows start on the core's edge
set die_margin_x 10.08
set die_margin_y 11.34
# The spine carries the top's logic (about 250,000 um2 synthesized, about 292,000 um2 with scan flops)
# and the two stream FIFO macros (2 x 150,650 um2) along its north edge. At 106 rows (400.68 um) across
# partitions of 1,056.96 um it holds about 558,000 um2 beside the macros, so it starts near 52%.
set spine_rows 106
# West-east channel between the partitions: 64 sites, within the 40 um of the floorplan
set channel_sites 64
set partition_halo 10.0
set channel_halo 16.0
set sram_halo_pins 10.0
set sram_halo_side 10.0
# Constant pins of a stream macro that share one tie cell
set sram_tie_share 4

# Floorplan: landing registers within 150 um of the west pins
set landing_pattern {u_landing.*}
set landing_reach 150.0

# Floorplan: pins by edge, on the spine's stretch of each side edge
set pin_layers_side {Metal3 Metal5}
set pin_layers_south {Metal2 Metal4}
set pin_edge_margin 10.0
# Release 1.1's routed top, whose pins every later release keeps
set frozen_pins_def build/release-1.1/build/gadulka_sac/final.def

# Power grid
set rail_width 0.44
# TopMetal1 straps come in VDD-VSS pairs 5 um apart. The offset puts one pair in the middle of the channel,
# where it joins the TopMetal2 straps of the north, spine and south parts of the die.
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 75.6
set topmetal1_strap_spacing 5.0
set topmetal2_strap_width 12.0
set topmetal2_strap_pitch 90.0
set topmetal2_strap_spacing 33.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Scan: chains 8 and 9 on clk_core, 10 on clk_axi, 11 on clk_host
set scan_chains {
    8 clk_core
    9 clk_core
    10 clk_axi
    11 clk_host
}
set scan_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_strip_height 30.24
set sync_first_stage {*first_stage*}

# Placement
set place_density 0.70
set tie_fanout 8

# Clock tree: the cells' fanout limit of 8 binds the tree too. The root's buffers stand at most
# 40 rows apart, the least spacing the builder takes.
set port_buffer sg13g2_buf_2
set clock_gate_master sg13g2_slgcp_1
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_small_buffer sg13g2_buf_2
set cts_gated_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_local_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_local_root_buffer sg13g2_buf_4
set cts_tree_dont_use {sg13g2_buf_16 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffer_distance 151.2
set cts_max_skew 0.15
# Local trees of clk_core by the partition's tapping rule: the free registers in groups of up to 48
# under roots of their own, a tree to the gates, macro pins and groups with its buffers this far apart
# (um), then each branch moved between the nets of the tree until its registers meet the tree's mean
set clock_gate_loads 4
set clock_gate_reach 60
set clock_free_group 48
set cts_free_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_free_root_buffer sg13g2_buf_4
set cts_distribution_distance 300
set cts_distribution_root sg13g2_buf_4
set cts_distribution_buffer ""
set cts_free_skew 0.05
set cts_gated_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_lead {slow 0.07 fast 0.035}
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
# No branch is tapped inside a free group's tree. At release 2.0's trial the free group of the time
# stamp landing registers hung below two other groups' roots, which the sizing step then resized, and
# its registers came 0.11 ns after the registers' mean at fast: 138 time stamp pins took hold delay
# cells, against 6 at release 1.4
set tap_inside_groups 0
# Branches that capture partition outputs or the time stamp and push pins are aimed this far ahead of
# their tree's mean. Run top-2.0-dev1 put 15 hold delay cells on partition outputs into the lock
# tracker's free groups, and its landing registers came 0.037 ns after the mean at fast. With this
# lead runs dev2 and dev3 put none on partition ports or time stamp pins; dev4, led at fast alone,
# put 5 on partition outputs and one on a time stamp pin.
set boundary_lead {slow 0.06 fast 0.025}
set boundary_input_ports {ts0_* ts1_* ts2_* ts3_* push}
# The least buffer that may drive a stream macro's clock pin on clk_core's local trees
set macro_clock_driver sg13g2_buf_4
# The trunk reaches the partition clock pins later in the sign-off's extraction than in this stage's
# estimate: 1.219 to 1.249 ns against 1.033 ns at slow and 0.543 to 0.559 ns against 0.460 ns at fast
# (runs top-2.0-dev1 and dev3; 1.209 against about 1.03 ns at release 1.4). The local trees are aimed at
# the partition registers with that offset, and ahead of them at fast, in the window from 0.05 ns
# early to 0 ns late: dev3, aimed without the offset, came 0.091 ns early at fast; dev4, aimed 0.025 ns
# ahead, came 0.032 ns late; dev5, aimed 0.05 ns ahead, 0.008 ns late. The roots' alignment moves in
# steps of one delay cell, about 0.07 ns at fast: dev6, aimed 0.1 ns ahead at slow as well, took no
# cell and came 0.053 ns early (dev7, 0.05 ns at slow, took the same cell as dev5).
set trunk_extraction_offset {slow 0.20 fast 0.09}
set local_align_lead {slow 0.0 fast 0.05}
# clk_core trunk: buffers at most this far apart along the spine (um), the port buffer's place
# inside the core's edge (um), and the tap of each local tree beside its junction (um)
set trunk_buffer sg13g2_buf_16
set trunk_segment 400.0
set trunk_port_inset 5.0
set tap_buffer sg13g2_buf_8
set tap_offset 15.0
# Delay cells at the roots of the local trees and of clk_axi; roots aligned
# within the tolerance (ns) at slow and fast, with at most so many cells, trying sets of up to three
# cells at a time, and failed past the miss
set local_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_1}
set axi_delay_cells $local_delay_cells
# clk_axi's registers against their clk_core partners, extracted less estimated at this stage (ns):
# -0.115, -0.058, -0.070 and -0.148 at slow, -0.059, -0.052, -0.062 and -0.082 at fast (runs dev1 to dev5),
# and on release 1.4's trees -0.037 at slow and -0.058 at fast against an offset of 0.06 (run dev4)
set axi_align_offset {slow 0.10 fast 0.09}
set clock_align_tolerance 0.02
set clock_align_limit 30
set clock_align_options 3
set clock_align_limit_miss 0.1
# Every nth register timed for a tree's mean arrival
set clock_sample 5
set sram_clock_pins {A_CLK clk_core B_CLK clk_host}
set sram_port_inputs {A_CLK {A_DIN* A_ADDR* A_MEN A_WEN} B_CLK {B_ADDR* B_MEN B_REN}}
set sram_port_outputs {A_CLK {} B_CLK {B_DOUT*}}

# Timing repair after the tree, at the slow and fast corners. The SRAM inputs hold 0.85 to 1.03 ns
# at the slow corner, so every path into them needs delay cells, and they keep 0.1 ns of hold margin
# for the routes. It is added to the constraints' 0.05 ns of hold uncertainty at the macros' clock
# pins alone, because the same margin everywhere delays clock gate enables that have little setup
# slack to give.
set repair_corners {slow fast}
# Setup is repaired to 0.3 ns, because repair to 0.1 ns left +0.58 ns at sign-off on the lock
# multiplier's product registers (run dev3), against the release's +0.60 ns
set setup_margin 0.3
# Slew margin of the repair on extracted wires, in percent. The sign-off's extraction at the slow corner
# carries about 12% more capacitance than the flow's, and a scan net that the repairs left read 2.66 ns
# there against its 2.51 ns limit.
set slew_margin 15
# The same for capacitance: four repair buffers read 310 to 313 fF at sign-off against their 300 fF limit
set cap_margin 15
set hold_margin 0.03
set hold_uncertainty 0.05
set sram_hold_margin 0.1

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
set spare_radius 100

# Routing
set layer_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.3 Metal5 0.3}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set antenna_block_margin 15
set antenna_rounds 3
set route_hold_margin 0.03
# Hold on the extracted routes is repaired to 0.08 ns. The sign-off's extraction reads about 0.055 ns
# less hold than the flow's on the lock update's gated branches and on a clk_axi to clk_core path at fast,
# and the specification asks for 0.02 ns at sign-off (0.06 ns here left +0.007 ns in run top-17).
set routed_hold_margin 0.08
set route_setup_limit -0.1

# Fill cells, without decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

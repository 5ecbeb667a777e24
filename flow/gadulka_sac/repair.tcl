# Top-level timing repair

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
source flow/gadulka_sac/late_lib.tcl
source flow/eco_lib.tcl
stage_begin repair

# Read the constraints again with the trees built, so that the port budgets count from the
# registers' mean clock arrival at each corner and not from the clock ports
set ::clock_tree_built 1
load_top_corners clock $repair_corners
run_hook parasitics
set_propagated_clock [all_clocks]
add_sram_hold_margin
source_hook trunk
estimate_parasitics -placement
report_stage_timing tree

# Repair slew, load and fanout, then setup, then hold at both corners
run_hook repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# Spare clusters: a grid at 4% of the placed cells, then a cluster wherever a function cell finds
# fewer than 30 spares within 100 um. No tree is built after this, so the spare flops are kept
# from later repairs too.
eco::map_free_sites $fill_cells
eco::add_spares $spare_cluster sg13g2_tiehi sg13g2_tielo RESET_B $tie_fanout 0.04 30 $spare_radius
set_dont_touch [lmap inst $eco::spares {$inst getName}]
global_connect
check_placement

estimate_parasitics -placement
report_clock_means {clk_core clk_axi} $repair_corners
report_sram_clocks $repair_corners
report_partition_clocks $repair_corners
report_utilization
report_spine_utilization
report_stage_timing
save_stage

# Anode partition timing repair

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
source flow/eco_lib.tcl
stage_begin repair

# Read the constraints with the tree built, so that the port budgets count from the registers'
# mean clock arrival at each corner and not from the clock port
set ::clock_tree_built 1
load_stage clock $repair_corners
set_propagated_clock [all_clocks]
source_hook anode_parasitics
source_hook anode_repair
estimate_parasitics -placement
report_stage_timing

# Repair slew, load and fanout, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# Spare clusters: a grid at 4% of the placed cells, then a cluster wherever a function cell finds
# fewer than 30 spares within 100 um. No tree is built after this, so the spare flops are kept
# from later repairs too.
eco::map_free_sites $fill_cells
eco::add_spares $spare_cluster sg13g2_tiehi sg13g2_tielo RESET_B $tie_fanout $spare_share $spare_need $spare_radius
set_dont_touch [lmap inst $eco::spares {$inst getName}]
global_connect
check_placement

estimate_parasitics -placement
report_macro_clocks $sram_master $repair_corners
report_utilization
report_stage_timing
save_stage

# Anode partition fill and final database

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin final
set ::clock_tree_built 1
load_stage route $repair_corners
set_propagated_clock [all_clocks]

# Fill the rows with plain fill cells. Decap cells break the kit's Metal1 rule M1.b next to
# routed wires, so none are placed.
report_utilization
filler_placement $fill_cells
global_connect
check_placement

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage

# Check the routing and time the extracted layout at both corners
check_antennas -report_file $build/final.antenna.rpt
drt::check_drc -output_file $build/final.drc.rpt
extract_parasitics -ext_model_file $rcx_rules
report_macro_clocks $sram_master $repair_corners
report_stage_timing

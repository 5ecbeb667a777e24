# Anode partition routing

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin route
set ::clock_tree_built 1
load_stage repair $repair_corners
set_propagated_clock [all_clocks]
source_hook anode_parasitics
source_hook anode_repair

# Route globally with less room on the crowded lower layers, so that detailed routing
# converges sooner
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global

# Repair timing on the global routes. The estimates put the clock tree about 0.55 ns later than
# extraction, which eats into hold at the SRAM inputs, so hold gets a wider margin here.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing repaired

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Route in detail on Metal1 to Metal5
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/route.antenna.rpt

save_stage

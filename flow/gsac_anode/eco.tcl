# Anode partition ECO: spare cells and decap

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
source flow/eco_lib.tcl
set start build/release-1.0/build/gsac_anode/final.odb
if {[info exists ::env(ECO_START)]} {
    set start $::env(ECO_START)
}
if {[info exists ::env(ECO_BUILD)]} {
    set build $::env(ECO_BUILD)
}
file mkdir $build
stage_begin eco
set ::clock_tree_built 1
read_kit_corners $repair_corners
read_db $start
read_constraints
set_propagated_clock [all_clocks]
source_hook anode_parasitics
source_hook anode_repair

# Time the start at both corners
extract_parasitics -for_timing -ext_model_file $rcx_rules
set start_slacks [eco::corner_slacks $repair_corners]

# Map the free sites, and keep new cells 1 um clear of the nets within 0.3 ns of the worst setup
# slack. Without that, tie nets and the wires they pushed aside made the worst path 28 ps slower
# at the slow corner; with it, 4 ps.
eco::map_free_sites $fill_cells
eco::keep_clear [eco::critical_nets 0.3] [dbu 1.0]

# Open an incremental route, with the layer settings of the routing stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Add spare clusters: a grid at 4% of the placed cells first, then a cluster wherever a function
# cell finds fewer than 30 spares within 100 um. The grid alone left cells at the rows' ends and in
# the channels between the SRAMs with none, and a mean of 20, so the need sets the count.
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
eco::add_spares $spare_cluster sg13g2_tiehi sg13g2_tielo RESET_B $tie_fanout $spare_share $spare_need $spare_radius

# Fill the remaining free sites with decap
eco::add_decap {sg13g2_decap_8 sg13g2_decap_4}
global_connect

# Route the new nets
global_route -end_incremental
detailed_route -output_drc $build/eco.route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Refill the gaps
filler_placement $fill_cells
global_connect
check_placement

# The ECO's layout is the partition's final layout, which GDS, views and sign-off read
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Check the routing
puts "== antennas: [check_antennas -report_file $build/eco.antenna.rpt] violations"
drt::check_drc -output_file $build/eco.drc.rpt

# Time the extracted layout at both corners against the start
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage_timing
foreach corner $repair_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> [stage_file eco timing.rpt]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> [stage_file eco timing.rpt]
    lassign [dict get $start_slacks $corner] start_setup start_hold
    lassign [dict get [eco::corner_slacks [list $corner]] $corner] setup hold
    puts [format "== slack at %s: setup %.3f ns (start %.3f, %+.1f ps), hold %.3f ns (start %.3f, %+.1f ps)" $corner \
        $setup $start_setup [expr {1000 * ($setup - $start_setup)}] $hold $start_hold [expr {1000 * ($hold - $start_hold)}]]
}

eco::report [stage_file eco report.rpt] $spare_radius

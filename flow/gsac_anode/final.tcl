# Anode partition fill and final database

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
source flow/eco_lib.tcl
stage_begin final
set ::clock_tree_built 1
load_stage route $repair_corners
set_propagated_clock [all_clocks]

# Decap in the free sites that stand clear of Metal1 and Via1 wiring, then plain fill cells in the
# rest. Decap by filler placement would break the Metal1 spacing rule M1.b next to the wiring.
eco::map_free_sites $fill_cells
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set eco::spare_names([$inst getName]) 1
    if {[string match *_tie* [$inst getName]]} {
        lappend eco::ties $inst
    } else {
        lappend eco::spares $inst
    }
}
eco::add_decap {sg13g2_decap_8 sg13g2_decap_4}
filler_placement $fill_cells
global_connect
check_placement

# Check every instance on both supplies
set open 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "== open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    error "$open supply pins are open"
}

# Spares within reach of the function cells, and decap
eco::report [stage_file final report.rpt] $spare_radius

# Write the database, DEF and netlist before extraction, which drops the router's patches
report_utilization
save_stage

# Check the routing and time the extracted layout at both corners
check_antennas -report_file $build/final.antenna.rpt
drt::check_drc -output_file $build/final.drc.rpt
extract_parasitics -ext_model_file $rcx_rules
report_macro_clocks $sram_master $repair_corners
report_clock_skew -digits 3
report_stage_timing

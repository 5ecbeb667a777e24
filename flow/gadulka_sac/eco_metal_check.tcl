# Top-level metal-only ECO: routing check of a spliced layout

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
stage_begin eco_metal_check

read_lef $::kit/lef/sg13g2_tech.lef
read_lef $::kit/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $::kit/lef/RM_IHPSG13_*.lef]] {
    read_lef $lef
}
read_lef $anode_lef
read_def $::env(ECO_DEF)
detailed_route -check_only -output_drc $::env(ECO_DRC) -bottom_routing_layer Metal1 -top_routing_layer Metal5

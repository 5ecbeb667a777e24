# Top-level setup

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
stage_begin setup

# Read the kit, the partition's abstract and its timing view, then the synthesized netlist.
# The kit holds no withdrawn macro, so linking a netlist that names one stops here.
read_kit_views
read_lef $anode_lef
read_liberty $anode_lib
read_verilog $netlist
link_design $design
read_constraints

set instances [[ord::get_db_block] getInsts]
puts "== [llength $instances] instances, [llength [instances_of $anode_master]] of $anode_master,\
    [llength [instances_of $sram_master]] of $sram_master"
save_stage

# Anode partition setup

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin setup

# Read the kit and the synthesized netlist. The kit holds no withdrawn macro, so
# linking a netlist that names one stops here.
read_kit_views
read_verilog $netlist
link_design $design
read_constraints

puts "== [llength [[ord::get_db_block] getInsts]] instances, [llength [instances_of $sram_master]] of $sram_master"
save_stage

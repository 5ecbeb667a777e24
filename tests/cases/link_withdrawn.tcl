# Link of a netlist with the withdrawn macro

source flow/lib.tcl
read_kit_views
read_verilog tests/cases/withdrawn_macro.v
link_design bank_withdrawn
puts "link_withdrawn: linked, so the kit still holds the withdrawn macro"

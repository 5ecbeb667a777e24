# Top-level layout picture

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl

# Read the views and the layout
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram_master.lef
read_lef $anode_lef
read_def $::env(DEF)

# Show cells and macros by name, without the supply straps
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Name the area to draw, because an offscreen view has no size of its own and writes nothing without it
set die [[ord::get_db_block] getDieArea]
set area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
save_image -area $area -resolution 2.0 $::env(IMAGE)
puts "== picture: $::env(IMAGE)"

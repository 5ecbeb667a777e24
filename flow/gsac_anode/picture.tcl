# Routed partition picture

read_lef build/kit/lef/sg13g2_tech.lef
read_lef build/kit/lef/sg13g2_stdcell.lef
read_lef build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(DEF)

# Show macros, cells and the signal wires, without the Metal1 rails and fill that hide them
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Name the area: without a window the view has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -area $area -width $::env(WIDTH) $::env(IMAGE)

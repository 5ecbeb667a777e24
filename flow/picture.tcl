# Layout picture

read_lef build/kit/lef/sg13g2_tech.lef
read_lef build/kit/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob build/kit/lef/RM_IHPSG13_*.lef]] {
    read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros and the grid
gui::set_display_controls "Misc/Instances/*" visible true
# Name the area: without a window the view has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -area $area -width 600 $::env(IMAGE)

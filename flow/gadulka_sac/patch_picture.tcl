# Picture of the metal-only patch

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl

# Read the views and the layout
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram_master.lef
read_lef $anode_lef
read_def $::env(DEF)
set block [ord::get_db_block]

# Show the cells alone, so that the marked spares and new nets stand out
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Mark the spares that the patch uses, and its new nets
set handle [open $::env(SPARES)]
set spares [split [string trim [read $handle]] \n]
close $handle
foreach name $spares {
    select -type Inst -name $name -highlight 0
}
select -type Net -name eco12_* -highlight 1

# Draw the box round the used spares that lie within the area given, in um
lassign $::env(AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.25 $::env(IMAGE)
puts "== picture: $::env(IMAGE), [llength $spares] spares marked"

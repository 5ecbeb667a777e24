# Top-level clock tree picture

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/clock_tap.tcl

# Read the views and the layout
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram_master.lef
read_lef $anode_lef
read_def $::env(DEF)

# Show the clock nets over the macros and partitions, without signal nets, supplies or cells
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Mark the clk_core trunk green, the nets behind the gates yellow and the free groups' nets cyan
select -type Net -name clk_core_trunk_* -highlight 0
select -type Inst -name clk_core_trunk_* -highlight 0
set gated {}
set free {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set output [[$inst findITerm GCLK] getNet]
        lappend gated $output {*}[lmap entry [tree_buffers $output] {lindex $entry 1}]
    } elseif {[string match clk_core_*_free_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        lappend free $output {*}[lmap entry [tree_buffers $output] {lindex $entry 1}]
    }
}
foreach nets [list $gated $free] group {1 2} {
    foreach net $nets {
        select -type Net -name [$net getName] -highlight $group
    }
}
puts "== picture: [llength $gated] gated nets, [llength $free] free nets"

# Draw the spine and the partitions' pin edges. An offscreen view has no size of its own and writes
# nothing without an area.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set area [list [um [$die xMin]] [expr {[um [$core yMin]] - 60}] [um [$die xMax]] [expr {[um [$core yMax]] + 60}]]
save_image -area $area -resolution 2.0 $::env(IMAGE)
puts "== picture: $::env(IMAGE)"

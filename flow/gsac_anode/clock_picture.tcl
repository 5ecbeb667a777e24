# Partition clock tree picture

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
source flow/clock_tap.tcl

# Read the views and the layout
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram_master.lef
read_def $::env(DEF)

# Show the clock nets over the macros, without signal nets, supplies or cells
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Sort the tree's nets: the tree from the port to the branches, the nets behind each gate, and the
# nets of the free registers' groups
set block [ord::get_db_block]
set distribution {}
set gated {}
set free {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend distribution $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $clock_gate_master} {
            set output [[$inst findITerm GCLK] getNet]
            lappend gated $output {*}[lmap entry [tree_buffers $output] {lindex $entry 1}]
        } elseif {[string match clk_core_free_* [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            lappend free $output {*}[lmap entry [tree_buffers $output] {lindex $entry 1}]
        } elseif {[$inst findITerm X] ne "NULL" && ![[$inst getMaster] isSequential]} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
puts "== picture: [llength $distribution] distribution nets, [llength $gated] gated nets, [llength $free] free nets"

# Mark each kind in its own colour: the tree from the port green, gated branches yellow, free groups cyan
foreach nets [list $distribution $gated $free] group {0 1 2} {
    foreach net $nets {
        select -type Net -name [$net getName] -highlight $group
    }
}

# Name the area: without a window the view has no size of its own
set die [$block getDieArea]
set area [list 0 0 [um [$die xMax]] [um [$die yMax]]]
save_image -area $area -resolution 1.5 $::env(IMAGE)
puts "== picture: $::env(IMAGE)"

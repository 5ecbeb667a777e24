# Anode partition views for the top

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
set corner $::env(CORNER)
stage_begin views.$corner
file mkdir $views

# Load one corner alone. With several corners in a session, every model would get the slow
# corner's clock to output, which hides hold misses at the top.
set sdc $views_sdc
set ::clock_tree_built 1
load_stage final [list $corner]
set_propagated_clock [all_clocks]

# Read the sign-off extraction of this corner. The flow's own extraction has no corner scaling and
# gave clock-to-output arcs up to 0.2 ns faster at the slow corner than flat timing across both levels.
lassign [dict get $::corner_views $corner] cells
read_spef $::env(VIEWS_PARASITICS)/$cells.spef

# Write the timing model under another name first, because the top's runs may read the views at any time
set model $views/${design}_$cells.lib
write_timing_model -library_name ${design}_$cells -cell_name $design $model.part
file rename -force $model.part $model
puts "== $model written"

# The registers' mean and latest clock arrival from the clock port at this corner, each midway between
# its early and late arrival as the top's clock stage times its own registers. The model's longest clock
# tree path gives the latest register alone, which sits 0.15 to 0.33 ns after the mean at slow, so the
# top aims its own registers at the model's path less this gap.
set arrivals {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
if {![llength $arrivals]} {
    error "no register clock pin of clk_core for the insertion figure"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [tcl::mathfunc::max {*}$arrivals]
set figure $views/${design}_$cells.insertion
set handle [open $figure.part w]
puts $handle "# The partition's clk_core registers at $cells, from its clock port, arrivals midway between early"
puts $handle "# and late in ns: registers, mean, latest. Written by flow/gsac_anode/views.tcl from the sign-off extraction."
puts $handle [format "%d %.4f %.4f" [llength $arrivals] $mean $latest]
close $handle
file rename -force $figure.part $figure
puts [format "== %s written: %d registers, mean %.3f ns, latest %.3f ns" $figure [llength $arrivals] $mean $latest]

# Write the abstract once, from the slow session, outside the views. Its obstructions cover every
# layer in use over the whole outline, pins too, and are cut back against the GDS after this step.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views.bloated.lef
    puts "== $build/views.bloated.lef written"
}

# Top-level views

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
source flow/gadulka_sac/late_lib.tcl
set corner $::env(CORNER)
stage_begin views.$corner
set views $build/views
file mkdir $views

# Load one corner alone, with the partition's view of that corner. With several corners in one session
# every model would get the slow corner's clock to output.
set sdc constraints/gadulka_sac/views.sdc
set ::clock_tree_built 1
load_top_corners final [list $corner]
set_propagated_clock [all_clocks]

# Read the sign-off extraction of this corner, which is scaled by corner, unlike the flow's own
lassign [dict get $::corner_views $corner] cells
read_spef $::env(VIEWS_PARASITICS)/$cells.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model under another name first, so that a reader never sees half a file
set model $views/${design}_$cells.lib
write_timing_model -library_name ${design}_$cells -cell_name $design $model.part
file rename -force $model.part $model
puts "== $model written"

# Write the abstract once, from the slow session, outside the views. Its VDD and VSS pins are the
# TopMetal2 straps, which the grid made the block's supply pins. Its obstructions cover every layer in
# use over the whole outline, pins too, and are cut back against the GDS after this step.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views.bloated.lef
    puts "== $build/views.bloated.lef written"
}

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

# Write the abstract once, from the slow session, outside the views. Its obstructions cover every
# layer in use over the whole outline, pins too, and are cut back against the GDS after this step.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views.bloated.lef
    puts "== $build/views.bloated.lef written"
}

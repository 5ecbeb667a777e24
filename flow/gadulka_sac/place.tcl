# Top-level placement

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
stage_begin place
load_top_stage grid

# Measure utilization with the scan flops in, before the clock tree and any repair
report_utilization
report_spine_utilization

# Spread the cells for wire length and routing room only. Timing-driven placement would buffer and
# resize, which waits until the chains are stitched.
global_placement -density $place_density -skip_io

save_stage

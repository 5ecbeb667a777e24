# Anode partition placement

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin place
load_stage grid

# Measure utilization with the scan flops in, before the clock tree and any repair
report_utilization

# Spread the cells for wire length and routing room only. Timing-driven placement would
# buffer and resize, which waits until the chains are stitched.
global_placement -density $place_density -skip_io

save_stage

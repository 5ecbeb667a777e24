# Anode partition timing by mode

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
set mode $::env(MODE)
set sdc constraints/gsac_anode/$mode.sdc
stage_begin scan_stitch.$mode
load_stage scan_stitch

# Time the placed design at the slow corner with ideal clocks
estimate_parasitics -placement
report_stage_timing

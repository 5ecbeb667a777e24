# Top-level timing by mode

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
set mode $::env(MODE)
set sdc constraints/gadulka_sac/$mode.sdc
stage_begin scan_stitch.$mode
load_top_stage scan_stitch

# Time the placed design at the slow corner with ideal clocks
estimate_parasitics -placement
report_stage_timing

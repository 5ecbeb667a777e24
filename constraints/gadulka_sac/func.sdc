# Top level, functional mode

source constraints/gadulka_sac/clocks_func.sdc

# Scan is off in functional use, so the scan muxes pass functional data only
set_case_analysis 0 [get_ports scan_en]

# Test mode off: every reset synchronizer drives its domain
set_case_analysis 0 [get_ports test_mode]

source constraints/gadulka_sac/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/gadulka_sac/front_end.sdc
source constraints/gadulka_sac/axi.sdc
source constraints/gadulka_sac/host_stream.sdc
source constraints/gadulka_sac/test.sdc
source constraints/gadulka_sac/resets.sdc
source constraints/gadulka_sac/crossings.sdc

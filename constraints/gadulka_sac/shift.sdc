# Top level, scan shift

source constraints/gadulka_sac/clocks_shift.sdc

# Shift holds every scan mux on its chain
set_case_analysis 1 [get_ports scan_en]

# Test mode passes each raw reset straight to its domain, so shifting through the reset synchronizers resets nothing
set_case_analysis 1 [get_ports test_mode]

source constraints/gadulka_sac/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/gadulka_sac/front_end.sdc
source constraints/gadulka_sac/axi.sdc
source constraints/gadulka_sac/host_stream.sdc
source constraints/gadulka_sac/test.sdc
source constraints/gadulka_sac/resets.sdc
source constraints/gadulka_sac/crossings.sdc

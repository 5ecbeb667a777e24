# Anode partition, functional mode

source constraints/gsac_anode/clock_func.sdc

# Scan is off in functional mode, so the shift paths through the scan muxes are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Test mode off: every reset synchronizer drives its domain, and the test bypass is not timed here.
set_case_analysis 0 [get_ports test_mode]

source constraints/gsac_anode/drivers.sdc
source constraints/gsac_anode/interface.sdc

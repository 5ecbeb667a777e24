# Anode partition, scan shift

source constraints/gsac_anode/clock_shift.sdc

# Shift holds the scan muxes on the chain, so only scan_in to scan_out is timed through them.
set_case_analysis 1 [get_ports scan_en]

# Test mode passes rst_core_n straight to every flop, so shifting through the reset synchronizers resets nothing.
set_case_analysis 1 [get_ports test_mode]

source constraints/gsac_anode/drivers.sdc
source constraints/gsac_anode/interface.sdc

# Anode partition, layout constraints

# The functional clock with scan_en and test_mode left free, so placement and repair
# time the shift and test paths at the functional period too. Sign-off holds them per mode.
source constraints/gsac_anode/clock_func.sdc
source constraints/gsac_anode/drivers.sdc
source constraints/gsac_anode/interface.sdc

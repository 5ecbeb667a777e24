# Anode partition, timing views

# The layout constraints without the ports' driving cell. A timing model counts the driver's
# delay into every arc, and the driver would be the slow corner's in the views of every corner.
source constraints/gsac_anode/clock_func.sdc
source constraints/gsac_anode/interface.sdc

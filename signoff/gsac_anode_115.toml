# The 115 MHz check of release 2.0 (specification, section Release 2.0): the same layout and sign-off
# files timed at the 115 MHz grade's clk_core of 8.695 ns. Each mode sets the period before the SDC
# reads it, and the design file names the same period as its target. It runs with an output folder of
# its own (make timing-115-anode) and is not the level's sign-off.
include = ["signoff/gsac_anode.limits.toml", "signoff/gsac_anode.base.toml"]
name = "gsac_anode_115"
design = "designs/gsac_anode_115.json"

[[mode]]
name = "func"
sdc = ["constraints/gsac_anode/func.sdc"]
vars = { clk_core_period = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/gsac_anode/shift.sdc"]
vars = { clk_core_period = "8.695" }

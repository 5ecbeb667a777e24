include = ["signoff/gsac_anode.limits.toml", "signoff/gsac_anode.base.toml"]
name = "gsac_anode"
design = "designs/gsac_anode.json"

# The 125 MHz grade: clk_core at 8.000 ns, the period that constraints/gsac_anode/clock_func.sdc sets
[[mode]]
name = "func"
sdc = ["constraints/gsac_anode/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsac_anode/shift.sdc"]

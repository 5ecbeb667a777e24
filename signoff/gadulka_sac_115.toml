# The 115 MHz check of release 2.0 (specification, section Release 2.0): the same layouts and sign-off
# files timed at the 115 MHz grade's clocks, clk_core at 8.695 ns and clk_axi at 17.39 ns. Each mode
# sets the core period before the SDC reads it (clk_axi is twice it), and the design file names the
# same periods as its targets. It runs with an output folder of its own (make timing-115-top) and is not
# the level's sign-off.
include = ["signoff/gadulka_sac.limits.toml", "signoff/gadulka_sac.base.toml"]
name = "gadulka_sac_115"
design = "designs/gadulka_sac_115.json"

[[mode]]
name = "func"
sdc = ["constraints/gadulka_sac/func.sdc"]
vars = { clk_core_period = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/gadulka_sac/shift.sdc"]
vars = { clk_core_period = "8.695" }

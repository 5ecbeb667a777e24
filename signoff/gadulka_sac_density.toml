# The top's DRC with the kit's extra rules and density rules (make drc-density-top). It fails: neither
# level carries metal or Activ fill, which is left to the chip's finishing step.
include = ["signoff/gadulka_sac.limits.toml", "signoff/gadulka_sac.base.toml"]
name = "gadulka_sac"
design = "designs/gadulka_sac.json"

# The 125 MHz grade: clk_core at 8.000 ns and clk_axi at 16.000 ns, the periods that
# constraints/gadulka_sac/clocks_func.sdc sets
[[mode]]
name = "func"
sdc = ["constraints/gadulka_sac/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gadulka_sac/shift.sdc"]

[decks]
extra_rules = true
density = true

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

# The extra rules run on the same GDS in a run of their own (signoff/gadulka_sac_drc.toml, make
# drc-extra-top), which make signoff starts after this one. They add about ten minutes on four threads,
# and a release of over 10,000 cells leaves them out.
[decks]
extra_rules = false

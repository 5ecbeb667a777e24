include = ["signoff/gadulka_sac.limits.toml", "signoff/gadulka_sac.base.toml"]
name = "gadulka_sac"

# The extra rules run on the same GDS in a run of their own (signoff/gadulka_sac_drc.toml, make
# drc-extra-top), which make signoff starts after this one. They add about ten minutes on four threads,
# and a release of over 10,000 cells leaves them out.
[decks]
extra_rules = false

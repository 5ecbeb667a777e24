# The top's DRC with the kit's extra rules, on the final GDS (make drc-extra-top)
include = ["signoff/gadulka_sac.limits.toml", "signoff/gadulka_sac.base.toml"]
name = "gadulka_sac"

[decks]
extra_rules = true

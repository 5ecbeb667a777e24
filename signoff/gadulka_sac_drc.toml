# The top's DRC with the kit's extra rules and density rules, run once on the final GDS:
# signoff run signoff/gadulka_sac_drc.toml --only drc --out build/signoff/gadulka_sac.drc_extra
include = ["signoff/gadulka_sac.limits.toml", "signoff/gadulka_sac.base.toml"]
name = "gadulka_sac"

[decks]
extra_rules = true

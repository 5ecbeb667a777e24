# The top's DRC with the kit's extra rules and density rules (make drc-density-top). It fails: neither
# level carries metal or Activ fill, which is left to the chip's finishing step.
include = ["signoff/gadulka_sac.limits.toml", "signoff/gadulka_sac.base.toml"]
name = "gadulka_sac"

[decks]
extra_rules = true
density = true

include = ["signoff/gadulka_sac.limits.toml", "signoff/gadulka_sac.base.toml"]
name = "gadulka_sac"

# The die is over 5 mm2 and the decks run in tiles. The extra rules would add over an hour, and a
# release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false


# DRC decks of every run: the kit's main rules. The extra rules run on one core for over half an hour
# here, and a release of over 10,000 cells leaves them out too; signoff/decks_extra.toml runs them.
[decks]
extra_rules = false

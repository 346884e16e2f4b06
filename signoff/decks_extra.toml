# DRC decks with the kit's extra rules as well, for a drc run of its own:
# signoff run signoff/scan_integrator.toml -D variant=base -D decks=extra --only drc --out FOLDER
[decks]
extra_rules = true

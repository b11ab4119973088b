# the main, density and extra rules of the kit's DRC deck (one core, over an hour on this die)
[decks]
extra_rules = true

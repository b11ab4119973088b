# the main and density decks; the extra rules are left out over 10,000 cells, as at a release
[decks]
extra_rules = false

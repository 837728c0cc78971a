include = "signoff/rpo_top.common.toml"
name = "rpo_top-extra"

[vars]
layout = "final"

# the kit's extra rules, run on the release layout on their own
[decks]
extra_rules = true

include = "signoff/rpo_top.common.toml"
name = "rpo_top-eco1-extra"

[vars]
layout = "eco1"

# the kit's extra rules, run on the ECO layout of release 1.1 on their own
# The ECO's own sign-off (rpo_top-eco1) leaves them out; run this with --only drc.
[decks]
extra_rules = true

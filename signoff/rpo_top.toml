include = "signoff/rpo_top.common.toml"

[vars]
layout = "final"

# The kit's extra rules run on one core each and take over an hour on a die of this size;
# the release run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

include = "signoff/rpo_top.common.toml"

[vars]
layout = "final"

# The kit's extra rules run on one core each and take over an hour on a die of this size;
# the release run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false

# The kit's density rules are judged here, on the merged GDS, where each layer is judged with the
# level that owns it: the partitions' metal fill is their own, and the top fills the rest and
# draws Activ fill outside every cell.
density = true

include = "signoff/rpo_top.common.toml"
name = "rpo_top-eco1"

[vars]
layout = "eco1"

[decks]
extra_rules = false

# ECO 1 on the routed top of release 1.0
# Every input above 20 fF at the slow corner gets one buffer beside its pin. Nothing else of the
# logic, the placement, the tree or the boundary may change. The fill cells that the buffers
# replace are not counted as placed cells, so no entry excepts them.
[frozen]
start = "build/rpo_top/final/rpo_top.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]

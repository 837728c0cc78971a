include = "signoff/rpo_top.limits.toml"
design = "designs/rpo_top.json"

# the layout folder, final unless a configuration names another
[files]
synth = "build/rpo_top/synth/rpo_top.v"
def = "build/rpo_top/$layout/rpo_top.def"
gds = "build/rpo_top/$layout/rpo_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpo_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the partition's banks
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "rpo_strip"
lef = "build/rpo_strip/views/rpo_strip.lef"
gds = "build/rpo_strip/final/rpo_strip.gds"
lib = { slow = "build/rpo_strip/views/rpo_strip_slow.lib", typical = "build/rpo_strip/views/rpo_strip_typ.lib", fast = "build/rpo_strip/views/rpo_strip_fast.lib" }

# scan chains
[[inserted]]
hold = { scan_en = 0, "u_strip*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement, so the RTL ties the scan outputs and the partitions' scan inputs low. The stitched chains drive each partition's scan_in pins from a top flop; the partition's own equivalence proof, with scan_en at 0, shows that its outputs do not depend on them, so they are held at 0 here."

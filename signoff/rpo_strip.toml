include = "signoff/rpo_strip.limits.toml"
design = "designs/rpo_strip.json"

[files]
synth = "build/rpo_strip/synth/rpo_strip.v"
def = "build/rpo_strip/final/rpo_strip.def"
gds = "build/rpo_strip/final/rpo_strip.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpo_strip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpo_strip.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# clock pin, driven by the top's clock tree
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# every other pin is driven by or drives a top register in the band, split as
# derived in Serandite-RPO constraints, section Partition port budgets
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.1, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

# scan flops are swapped in and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for a scan flop after the floorplan and stitches the chains after placement; scan_out is tied low in the RTL."

# data bits below the rounding point
[[allow]]
what = "unread_input"
names = ["pix_data[0]", "pix_data[1]", "pix_data[2]", "pix_prior[0]", "pix_prior[1]", "pix_prior[2]", "upr_prior[0]", "upr_prior[1]", "upr_prior[2]"]
reason = "Disparities and priors are 8.4 and are only used rounded, as (d + 8) >> 4, where bits 2 to 0 never reach the result."

# configuration bits above the partition's widest register
[[allow]]
what = "unread_input"
names = ["cfg_data[36]", "cfg_data[37]", "cfg_data[38]", "cfg_data[39]"]
reason = "The partition keeps registers 0 to 3, of which the widest holds 36 bits; the upper bits of the shared configuration bus serve the top's registers."

# Serandite-RPO strip partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 17,000 cells of one partition
cells = 34000

[limits]
# half of the 3% per rail; the top level takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift from the tester, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# functional, 135 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# outline at the specification's 52% utilization: routed cells (373,289 um2)
# and four 256x48 banks (283,400 um2) need a core of 1.263 mm2, plus margins
[[goal]]
figure = "die_area_um2"
max = 1300000

# Serandite-RPO top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# half of the 3% per rail; each partition takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# clock port, driven by the SoC's clock tree
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# tester, every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# disparity stream from the abutting matcher
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.1, 3.3]
driver = "sg13g2_buf_4"

# reset from the SoC reset controller, synchronous to clk
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 3.3]
driver = "sg13g2_buf_4"

# planner interface across the die
[[timing.port]]
name = "prof_ready"
modes = ["func"]
input_ns = [0.1, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["prof_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 3.7]
load_ff = 20

# scan and test ports while in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 3.3]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

# solve latency: last disparity of a frame to its last profile row, planner ready
[[goal]]
figure = "bench_solve_latency_cycles"
max = 1100

# sustained throughput: cycles between the last rows of consecutive frames
# at the shortest legal rows and blanking
[[goal]]
figure = "bench_frame_cycles"
max = 1088

# smallest 2:1 outline holding four partitions at 52% utilization, channels
# of 20.16 um and a band for the top's cells and store SRAMs: 6.38 mm2
[[goal]]
figure = "die_area_um2"
max = 6500000

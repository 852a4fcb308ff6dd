# Parana-RPD top level (parana_rpd): the specification's limits.

kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the planned 13,000 cells of the top level's own logic

[limits]
ir_drop_pct = 1.0                  # the top level's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"            # signals up to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 for power

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]      # hold, setup

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Port budgets, counted from the mean clock arrival at the registers

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 3.3]              # adjacent stereo matcher
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["plane_*"]
modes = ["func"]
input_ns = [0.0, 4.2]              # vision interconnect bridge
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]             # 18 ns of the 40 ns ring period
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.3]              # test ports while functional
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]             # tester, 40% of the 40 ns shift period
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, from the testbench's sustained workload

[[goal]]
figure = "bench_tracked_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_acquisition_cycles_per_sample"
max = 16.0

# Outline at the 52% starting utilization: 251,801 um2 of cells beside four
# 1274.88 x 1062.18 um partitions and the 702.83 x 136.97 um FIFO, 1.2:1,
# whole rows and sites (2694.72 x 2245.32 um)

[[goal]]
figure = "die_area_um2"
max = 6050509

# Parana-RPD vote partition (rpd_part): the specification's limits.
# Port budgets of the partition follow from the top level's and are kept in
# the project's own configuration.

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000 cells of one partition

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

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

# Outline at the 53% starting utilization: 384,987 um2 of cells beside the
# four 685.49 x 219.77 um banks, 1.2:1, whole rows and sites (1274.88 x 1062.18 um)

[[goal]]
figure = "die_area_um2"
max = 1354153

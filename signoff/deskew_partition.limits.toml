# deskew_partition: one of four identical partitions, eight tracks each

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 16,000 cells
cells = 32000

# The partition's share of the 2% static drop at 1.25 times the workload
[limits]
ir_drop_pct = 0.8

# Power and static drop are judged at the slow corner
[power]
corner = "slow_1p08V_125C"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk_track"]
modes = ["func", "capture", "mbist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk_track"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at the planned 53% utilization: about 903,900 um2 of rows for the
# routed standard cells, plus the macro column with its halos and the core
# margins
[[goal]]
figure = "die_area_um2"
max = 1620000

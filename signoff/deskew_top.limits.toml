# deskew_top: the 32-track deskew aligner, four partitions and the shared logic

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 13,000 cells of the top's own
cells = 26000

# The top's share of the 2% static drop at 1.25 times the workload
[limits]
ir_drop_pct = 0.8

# Power and static drop are judged at the slow corner
[power]
corner = "slow_1p08V_125C"

[timing]
max_delay_ns = 8.0

# Clocks in the functional, capture and memory BIST modes
[[timing.clock]]
name = ["clk_track"]
modes = ["func", "capture", "mbist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_jtag"]
modes = ["func", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift at 20 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Track inputs from the read-channel detectors
[[timing.port]]
name = ["trk_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.2, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Output stream to the ECC block
[[timing.port]]
name = ["ecc_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.2, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

# AHB-Lite on the fabric clock, with its bus reset
[[timing.port]]
name = ["ahb_*", "rst_fabric_n"]
modes = ["func", "capture", "mbist"]
input_ns = [0.2, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Test port: JTAG and its reset in every mode
[[timing.port]]
name = ["jtag_*", "rst_jtag_n"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Test port budget on every other port during shift
[[timing.port]]
name = ["scan_*", "trk_*", "ecc_*", "ahb_*", "rst_fabric_n"]
modes = ["shift"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Clocks, the track reset and the scan ports outside shift
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Drain rate of the output stream, from the workload run
[[goal]]
figure = "bench_drain_words_per_kcycle"
min = 950

# Outline of a 4:1 strip around four partitions at 53% utilization, the
# plain channels, the west column and the hub strip
[[goal]]
figure = "die_area_um2"
max = 8600000

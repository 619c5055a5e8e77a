# lane_module: one lane-module partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 52000                    # twice the planned 26,000 cells

[limits]
ir_drop_pct = 0.5                # partition share of the 2.5% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock and forwarded clock at 1.06 GHz, 28 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# 256 bits per cycle each way: 271 Gb/s per module
[[goal]]
figure = "bench_module_tx_gbps"
min = 271.0

[[goal]]
figure = "bench_module_rx_gbps"
min = 271.0

# latency limits, identical on every lane before and after a repair
[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_tx_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_max_rx_latency_spread_cycles"
max = 0

# outline at RTL freeze: 79.488 x 159.840 um, which 47% utilization gives at the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 12706.0

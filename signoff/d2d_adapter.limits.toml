# d2d_adapter: the top, with eight lane_module partitions
kind = "block"
kit = "asap7"
cells = 36000                    # twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # top share of the 2.5% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# register port clock at 100 MHz, asynchronous
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_vclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
optional = true

# core clock, forwarded clocks and the neighbours' virtual clocks at 1.06 GHz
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

# PHY receive data, relative to its forwarded clock at the port
[[timing.port]]
name = ["phy_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
against = "pin"

# PHY transmit data
[[timing.port]]
name = ["phy_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.424]

# fabric stream ports
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# mesh link
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

# register port, 40% of its period
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# 256 bits per cycle each way: 271 Gb/s per module, 2.17 Tb/s per block
[[goal]]
figure = "bench_module_tx_gbps"
min = 271.0

[[goal]]
figure = "bench_module_rx_gbps"
min = 271.0

[[goal]]
figure = "bench_block_tx_gbps"
min = 2170.0

[[goal]]
figure = "bench_block_rx_gbps"
min = 2170.0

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

# outline at RTL freeze: 739.584 x 185.760 um, eight partitions in a row with 10.368 um channels and the bands
[[goal]]
figure = "die_area_um2"
max = 137386.0

# Colfax-L2C chip level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
# 2% (24 mV) at 1.25 times the power-virus power is 1.6% at the workload's own power,
# because static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Corners: setup at slow, hold at fast too
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks in scan shift, 20 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["link_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tx_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]
optional = true

[[timing.clock]]
name = ["spi_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 3.0]

# Clocks in functional and MBIST modes
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["link_clk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Link receive, per forwarded-clock edge
[[timing.port]]
name = ["rx_data*"]
modes = ["func", "mbist"]
input_ns = [0.5, 4.5]
both_edges = true

[[timing.port]]
name = ["rx_valid", "tx_ready"]
modes = ["func", "mbist"]
input_ns = [0.5, 4.5]

# Link transmit, per forwarded-clock edge
[[timing.port]]
name = ["tx_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]
both_edges = true

# tx_valid goes out with flit[15:0] and is sampled at the following falling edge, so both
# outputs are held to 5.0 ns after their launching edge, as the data is
[[timing.port]]
name = ["tx_valid", "rx_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]
both_edges = true

# SPI register port
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 50.0]

# Tester timing in scan shift: 40% of the period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# Full link rate in the power-virus workload
[[goal]]
figure = "bench_link_busy_pct"
min = 95.0

# Die outline fixed at RTL freeze: 2,946 um square, for 56% utilization
[[goal]]
figure = "die_area_um2"
max = 8679000.0

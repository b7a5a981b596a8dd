# d2d_top: eight link partitions and the shared logic
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 2.4                  # top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.889               # crossings and asynchronous inputs

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PHY interface, south edge
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI manager ports, north edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB, north edge center
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and test_mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput: minimum over the eight links
[[goal]]
figure = "bench_rx_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tx_flits_per_cycle"
min = 1.0

# Outline at RTL freeze: eight partitions of 117 x 131 um with 10 um
# channels along a 1,010 um edge, at the specified aspect of about 7:1
# (1,010 x 145.5 um)
[[goal]]
figure = "die_area_um2"
max = 147000

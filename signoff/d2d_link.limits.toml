# d2d_link: one die-to-die link partition, placed eight times
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 0.6                  # partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power.macro_mw]
fakeram7_64x256    = 5.0
fakeregfile_128x64 = 3.0
fakeregfile_32x46  = 1.5

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Throughput: payload flits per cycle in the workload's sustained window
[[goal]]
figure = "bench_rx_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tx_flits_per_cycle"
min = 1.0

# Outline at RTL freeze: 117 x 131 um, where the partition with the late
# change stands at the specified 53% utilization
[[goal]]
figure = "die_area_um2"
max = 15327

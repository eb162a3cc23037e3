# tbu_port: one DMA port's lookup partition, hardened once and placed eight times
kind = "block"
kit = "asap7"

# Twice the 24,000-cell estimate: synthesis settings alone move the count by half
cells = 48000

[timing]

# Main clock, 1.06 GHz at SS 0.63 V 100 C; uncertainty is [hold, setup]
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
# 3% at 1.15 times the virus power is 2.6% at that power; 0.6% of it is the partition's
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
macro_mw = { fakeram7_64x256 = 4.0, fakeregfile_64x64 = 1.5 }

[[goal]]
figure = "bench_glookups_per_s"
min = 1.06

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

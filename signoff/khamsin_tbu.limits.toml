# khamsin_tbu: the top level with eight tbu_port partitions
kind = "block"
kit = "asap7"

# Twice the 15,000-cell estimate of the top's own logic
cells = 30000

[timing]
# Ring crossings and asynchronous resets: one main period
max_delay_ns = 0.943

# Main clock, 1.06 GHz at SS 0.63 V 100 C; uncertainty is [hold, setup]
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# Register ring, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# DMA request and response ports
[[timing.port]]
name = ["p*_req_*", "p*_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Walker port
[[timing.port]]
name = ["walk_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register ring, timed against ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports, clocks and resets in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift: 20% of the shift period at each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 3% at 1.15 times the virus power is 2.6% at that power; 2.0% of it is the top's
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

# Eight ports, one hit per port per cycle at 1.06 GHz
[[goal]]
figure = "bench_glookups_per_s"
min = 8.48

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

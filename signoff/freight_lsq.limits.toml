# Freight-LSQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # twice the planned 17,000 cells of the top's own logic

[timing]
max_delay_ns = 1.111           # one core period bounds every crossing and asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func", "half"]
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "half", "shift"]
period_ns = 10.0               # configuration ring at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "op*"                   # fabric operations and the sequence window, west edge
modes = ["func", "half"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rsp*"                  # fabric results, west edge
modes = ["func", "half"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "squash*"               # squash to the fabric, west edge
modes = ["func", "half"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cache*"                # credit links to the cache, north edge
modes = ["func", "half"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ring_*"                # configuration ring data, south edge
modes = ["func", "half", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"                     # every port during scan shift at 100 MHz
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"                     # drive and load of every port; core-clock budget for the rest
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.9              # of 2.4% at the workload's power (3% at 1.25 times peak); 0.5% is the bank's

[routing]
top_layer = "M7"
top_supply_layer = "M9"


[[goal]]
figure = "bench_ops_per_100_cycles"
min = 195

[[goal]]
figure = "bench_responses_per_100_cycles"
min = 195

[[goal]]
figure = "bench_forward_latency_cycles"
max = 9

[[goal]]
figure = "bench_squash_latency_cycles"
max = 7

# Outline at RTL freeze: four banks in a row with their channels, the west
# column and the north and south strips (412.128 x 212.490 um die), within 3%.
[[goal]]
figure = "die_area_um2"
max = 90200

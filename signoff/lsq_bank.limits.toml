# Freight-LSQ bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of one bank

[timing]
max_delay_ns = 1.111           # one core period bounds every crossing and asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0               # configuration ring at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 0.5              # of 2.4% at the workload's power (3% at 1.25 times peak); 1.9% is the top's

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: the bank's core sized from its synthesized area at
# the specification's 54% utilization (75.384 x 166.860 um die), within 3%.
[[goal]]
figure = "die_area_um2"
min = 12200
max = 12950

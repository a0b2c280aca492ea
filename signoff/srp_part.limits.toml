# Oudh-SRP partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.8              # the partition's share of the 3% drop; the top keeps 2.2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline at RTL freeze: 101.52 x 162.43 um, 1:1.6 at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 16500

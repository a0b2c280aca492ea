# Oudh-SRP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # twice the 17,000-cell estimate for the top's own logic

[limits]
ir_drop_pct = 2.2              # the top's share of the 3% drop; the partitions keep 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# west edge: channel streams and sense commands
[[timing.port]]
name = ["ch*", "cmd*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# east edge: LLR ports
[[timing.port]]
name = ["llr*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# east edge: syndrome weight and decision
[[timing.port]]
name = ["syn*", "dec*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# north edge: fill port
[[timing.port]]
name = ["fill*"]
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

# north edge: register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained sense throughput per partition, in bits per core cycle
[[goal]]
figure = "bench_sense_bits_per_cycle"
min = 60.8                     # 95% of 64 lanes

# aggressor read latency from request register to lane array
[[goal]]
figure = "bench_agg_latency_cycles"
max = 6

[[goal]]
figure = "bench_agg_latency_spread_cycles"
max = 0

# outline at RTL freeze: 340 x 350 um, the four partitions around the spine
[[goal]]
figure = "die_area_um2"
max = 119000

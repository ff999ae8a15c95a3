kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.71

# speed grade 2.0: the core clock at 115 MHz (release 1.3 and earlier: 9.71 ns)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 4.9]
load_ff = 20

[[timing.port]]
name = "tt_*"
modes = ["func"]
output_ns = [0.0, 4.9]
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_latency_cycles"
max = 430

# outline fixed at RTL freeze: 3,075 x 1,875 um, the L at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 5765625

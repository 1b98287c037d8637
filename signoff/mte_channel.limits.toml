# mte_channel: one of the eight hardened channel partitions

kind = "block"
kit = "asap7"

# twice the estimate of 26,000 placed instances
cells = 52000

[timing]
max_slew_ns = 0.12
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# share of the 2.5% limit; the top takes the other 2.0%
[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeregfile_64x64 = 1.5

# cycles for a 256-column window whose spans stay within one word
[[goal]]
figure = "bench_window_cycles"
max = 64

# sample in to region-hit mask at the partition boundary
[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline of release 1.1: 157.248 x 138.240 um, 52.7% utilization (53% planned)
[[goal]]
figure = "die_area_um2"
max = 21738

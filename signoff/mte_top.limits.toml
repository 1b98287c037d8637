# mte_top: the L-shaped top level with eight mte_channel partitions

kind = "block"
kit = "asap7"

# twice the estimate of 12,000 placed instances at the top
cells = 24000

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

[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_req_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_rsp_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# share of the 2.5% limit; each partition takes the other 0.5%
[limits]
ir_drop_pct = 2.0

# cycles for a 256-column window whose spans stay within one word
[[goal]]
figure = "bench_window_cycles"
max = 64

# outline of release 1.1: the L's bounding rectangle, 701.028 x 450.360 um
[[goal]]
figure = "die_area_um2"
max = 315715

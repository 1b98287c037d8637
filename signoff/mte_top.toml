include = "signoff/mte_top.limits.toml"
design = "designs/mte_top.json"

[files]
synth = "build/mte_top/synth/synth.v"
def = "build/mte_top/final/final.def"
gds = "build/mte_top/final/final.gds"

# the project's own budgets: scan ports, and the shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "replay_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/mte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_top.shift.sdc"]

[[macro]]
name = "mte_channel"
lef = "build/mte_channel/views/mte_channel.lef"
gds = "build/mte_channel/final/final.gds"
lib = { slow = "build/mte_channel/views/mte_channel_ss.lib", typical = "build/mte_channel/views/mte_channel_tt.lib", fast = "build/mte_channel/views/mte_channel_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after the floorplan"

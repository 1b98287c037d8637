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

# both resets are asynchronous at the pins; each enters a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta"]
reason = "core reset pin into its two-flop synchronizer (mte_reset_sync), whose stages carry no reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta"]
reason = "ring reset pin into its two-flop synchronizer (mte_reset_sync), whose stages carry no reset"

# the handshake of the top's own registers between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_hub_regs.u_cdc.ring_req", "u_hub_regs.u_cdc.core_ack", "u_hub_regs.u_cdc.core_ready"]
reason = "request, acknowledge and ready flags of the four-phase handshake, each into a two-flop synchronizer (mte_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.hub_addr", "u_ring_ctrl.hub_wdata", "u_ring_ctrl.hub_write"]
to = ["u_hub_regs.u_cdc.core_payload"]
reason = "request fields, held stable by the ring controller while the request is high, and copied once through the clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_hub_regs.u_cdc.held_rdata", "u_hub_regs.u_cdc.refused"]
to = ["u_hub_regs.u_cdc.ring_rdata", "u_hub_regs.u_cdc.ring_error"]
reason = "read data and error flag, held by the core side while its acknowledge is high, and taken by the ring side once the synchronized acknowledge is seen"

# bumps on a 40 um pitch for each rail, 16 um pads; each pad feeds the grid where its M9
# straps cross the M8 straps of its rail. The sources below are generated: make
# power-sources copies them from the floorplan stage's bumps.toml (flow/power_sources.py)
[power]
sources.VDD = [
  ["M9", 22.540, 16.540],
  ["M9", 22.540, 22.540],
  ["M9", 16.540, 16.540],
  ["M9", 16.540, 22.540],
  ["M9", 22.540, 58.540],
  ["M9", 22.540, 64.540],
  ["M9", 16.540, 58.540],
  ["M9", 16.540, 64.540],
  ["M9", 22.540, 94.540],
  ["M9", 22.540, 100.540],
  ["M9", 22.540, 106.540],
  ["M9", 16.540, 94.540],
  ["M9", 16.540, 100.540],
  ["M9", 16.540, 106.540],
  ["M9", 22.540, 136.540],
  ["M9", 22.540, 142.540],
  ["M9", 16.540, 136.540],
  ["M9", 16.540, 142.540],
  ["M9", 22.540, 178.540],
  ["M9", 22.540, 184.540],
  ["M9", 16.540, 178.540],
  ["M9", 16.540, 184.540],
  ["M9", 22.540, 214.540],
  ["M9", 22.540, 220.540],
  ["M9", 22.540, 226.540],
  ["M9", 16.540, 214.540],
  ["M9", 16.540, 220.540],
  ["M9", 16.540, 226.540],
  ["M9", 22.540, 256.540],
  ["M9", 22.540, 262.540],
  ["M9", 16.540, 256.540],
  ["M9", 16.540, 262.540],
  ["M9", 22.540, 298.540],
  ["M9", 22.540, 304.540],
  ["M9", 16.540, 298.540],
  ["M9", 16.540, 304.540],
  ["M9", 22.540, 334.540],
  ["M9", 22.540, 340.540],
  ["M9", 22.540, 346.540],
  ["M9", 16.540, 334.540],
  ["M9", 16.540, 340.540],
  ["M9", 16.540, 346.540],
  ["M9", 22.540, 376.540],
  ["M9", 22.540, 382.540],
  ["M9", 16.540, 376.540],
  ["M9", 16.540, 382.540],
  ["M9", 22.540, 418.540],
  ["M9", 22.540, 424.540],
  ["M9", 16.540, 418.540],
  ["M9", 16.540, 424.540],
  ["M9", 64.540, 16.540],
  ["M9", 64.540, 22.540],
  ["M9", 58.540, 16.540],
  ["M9", 58.540, 22.540],
  ["M9", 64.540, 58.540],
  ["M9", 64.540, 64.540],
  ["M9", 58.540, 58.540],
  ["M9", 58.540, 64.540],
  ["M9", 64.540, 94.540],
  ["M9", 64.540, 100.540],
  ["M9", 64.540, 106.540],
  ["M9", 58.540, 94.540],
  ["M9", 58.540, 100.540],
  ["M9", 58.540, 106.540],
  ["M9", 64.540, 136.540],
  ["M9", 64.540, 142.540],
  ["M9", 58.540, 136.540],
  ["M9", 58.540, 142.540],
  ["M9", 64.540, 178.540],
  ["M9", 64.540, 184.540],
  ["M9", 58.540, 178.540],
  ["M9", 58.540, 184.540],
  ["M9", 64.540, 214.540],
  ["M9", 64.540, 220.540],
  ["M9", 64.540, 226.540],
  ["M9", 58.540, 214.540],
  ["M9", 58.540, 220.540],
  ["M9", 58.540, 226.540],
  ["M9", 64.540, 256.540],
  ["M9", 64.540, 262.540],
  ["M9", 58.540, 256.540],
  ["M9", 58.540, 262.540],
  ["M9", 64.540, 298.540],
  ["M9", 64.540, 304.540],
  ["M9", 58.540, 298.540],
  ["M9", 58.540, 304.540],
  ["M9", 64.540, 334.540],
  ["M9", 64.540, 340.540],
  ["M9", 64.540, 346.540],
  ["M9", 58.540, 334.540],
  ["M9", 58.540, 340.540],
  ["M9", 58.540, 346.540],
  ["M9", 64.540, 376.540],
  ["M9", 64.540, 382.540],
  ["M9", 58.540, 376.540],
  ["M9", 58.540, 382.540],
  ["M9", 64.540, 418.540],
  ["M9", 64.540, 424.540],
  ["M9", 58.540, 418.540],
  ["M9", 58.540, 424.540],
  ["M9", 106.540, 16.540],
  ["M9", 106.540, 22.540],
  ["M9", 100.540, 16.540],
  ["M9", 100.540, 22.540],
  ["M9", 94.540, 16.540],
  ["M9", 94.540, 22.540],
  ["M9", 106.540, 58.540],
  ["M9", 106.540, 64.540],
  ["M9", 100.540, 58.540],
  ["M9", 100.540, 64.540],
  ["M9", 94.540, 58.540],
  ["M9", 94.540, 64.540],
  ["M9", 106.540, 94.540],
  ["M9", 106.540, 100.540],
  ["M9", 106.540, 106.540],
  ["M9", 100.540, 94.540],
  ["M9", 100.540, 100.540],
  ["M9", 100.540, 106.540],
  ["M9", 94.540, 94.540],
  ["M9", 94.540, 100.540],
  ["M9", 94.540, 106.540],
  ["M9", 106.540, 136.540],
  ["M9", 106.540, 142.540],
  ["M9", 100.540, 136.540],
  ["M9", 100.540, 142.540],
  ["M9", 94.540, 136.540],
  ["M9", 94.540, 142.540],
  ["M9", 106.540, 178.540],
  ["M9", 106.540, 184.540],
  ["M9", 100.540, 178.540],
  ["M9", 100.540, 184.540],
  ["M9", 94.540, 178.540],
  ["M9", 94.540, 184.540],
  ["M9", 106.540, 214.540],
  ["M9", 106.540, 220.540],
  ["M9", 106.540, 226.540],
  ["M9", 100.540, 214.540],
  ["M9", 100.540, 220.540],
  ["M9", 100.540, 226.540],
  ["M9", 94.540, 214.540],
  ["M9", 94.540, 220.540],
  ["M9", 94.540, 226.540],
  ["M9", 106.540, 256.540],
  ["M9", 106.540, 262.540],
  ["M9", 100.540, 256.540],
  ["M9", 100.540, 262.540],
  ["M9", 94.540, 256.540],
  ["M9", 94.540, 262.540],
  ["M9", 106.540, 298.540],
  ["M9", 106.540, 304.540],
  ["M9", 100.540, 298.540],
  ["M9", 100.540, 304.540],
  ["M9", 94.540, 298.540],
  ["M9", 94.540, 304.540],
  ["M9", 106.540, 334.540],
  ["M9", 106.540, 340.540],
  ["M9", 106.540, 346.540],
  ["M9", 100.540, 334.540],
  ["M9", 100.540, 340.540],
  ["M9", 100.540, 346.540],
  ["M9", 94.540, 334.540],
  ["M9", 94.540, 340.540],
  ["M9", 94.540, 346.540],
  ["M9", 106.540, 376.540],
  ["M9", 106.540, 382.540],
  ["M9", 100.540, 376.540],
  ["M9", 100.540, 382.540],
  ["M9", 94.540, 376.540],
  ["M9", 94.540, 382.540],
  ["M9", 106.540, 418.540],
  ["M9", 106.540, 424.540],
  ["M9", 100.540, 418.540],
  ["M9", 100.540, 424.540],
  ["M9", 94.540, 418.540],
  ["M9", 94.540, 424.540],
  ["M9", 142.540, 16.540],
  ["M9", 142.540, 22.540],
  ["M9", 136.540, 16.540],
  ["M9", 136.540, 22.540],
  ["M9", 142.540, 58.540],
  ["M9", 142.540, 64.540],
  ["M9", 136.540, 58.540],
  ["M9", 136.540, 64.540],
  ["M9", 142.540, 94.540],
  ["M9", 142.540, 100.540],
  ["M9", 142.540, 106.540],
  ["M9", 136.540, 94.540],
  ["M9", 136.540, 100.540],
  ["M9", 136.540, 106.540],
  ["M9", 142.540, 136.540],
  ["M9", 142.540, 142.540],
  ["M9", 136.540, 136.540],
  ["M9", 136.540, 142.540],
  ["M9", 142.540, 178.540],
  ["M9", 142.540, 184.540],
  ["M9", 136.540, 178.540],
  ["M9", 136.540, 184.540],
  ["M9", 142.540, 214.540],
  ["M9", 142.540, 220.540],
  ["M9", 142.540, 226.540],
  ["M9", 136.540, 214.540],
  ["M9", 136.540, 220.540],
  ["M9", 136.540, 226.540],
  ["M9", 142.540, 256.540],
  ["M9", 142.540, 262.540],
  ["M9", 136.540, 256.540],
  ["M9", 136.540, 262.540],
  ["M9", 142.540, 298.540],
  ["M9", 142.540, 304.540],
  ["M9", 136.540, 298.540],
  ["M9", 136.540, 304.540],
  ["M9", 142.540, 334.540],
  ["M9", 142.540, 340.540],
  ["M9", 142.540, 346.540],
  ["M9", 136.540, 334.540],
  ["M9", 136.540, 340.540],
  ["M9", 136.540, 346.540],
  ["M9", 142.540, 376.540],
  ["M9", 142.540, 382.540],
  ["M9", 136.540, 376.540],
  ["M9", 136.540, 382.540],
  ["M9", 142.540, 418.540],
  ["M9", 142.540, 424.540],
  ["M9", 136.540, 418.540],
  ["M9", 136.540, 424.540],
  ["M9", 184.540, 16.540],
  ["M9", 184.540, 22.540],
  ["M9", 178.540, 16.540],
  ["M9", 178.540, 22.540],
  ["M9", 184.540, 58.540],
  ["M9", 184.540, 64.540],
  ["M9", 178.540, 58.540],
  ["M9", 178.540, 64.540],
  ["M9", 184.540, 94.540],
  ["M9", 184.540, 100.540],
  ["M9", 184.540, 106.540],
  ["M9", 178.540, 94.540],
  ["M9", 178.540, 100.540],
  ["M9", 178.540, 106.540],
  ["M9", 184.540, 136.540],
  ["M9", 184.540, 142.540],
  ["M9", 178.540, 136.540],
  ["M9", 178.540, 142.540],
  ["M9", 184.540, 178.540],
  ["M9", 184.540, 184.540],
  ["M9", 178.540, 178.540],
  ["M9", 178.540, 184.540],
  ["M9", 184.540, 214.540],
  ["M9", 184.540, 220.540],
  ["M9", 184.540, 226.540],
  ["M9", 178.540, 214.540],
  ["M9", 178.540, 220.540],
  ["M9", 178.540, 226.540],
  ["M9", 184.540, 256.540],
  ["M9", 184.540, 262.540],
  ["M9", 178.540, 256.540],
  ["M9", 178.540, 262.540],
  ["M9", 184.540, 298.540],
  ["M9", 184.540, 304.540],
  ["M9", 178.540, 298.540],
  ["M9", 178.540, 304.540],
  ["M9", 184.540, 334.540],
  ["M9", 184.540, 340.540],
  ["M9", 184.540, 346.540],
  ["M9", 178.540, 334.540],
  ["M9", 178.540, 340.540],
  ["M9", 178.540, 346.540],
  ["M9", 184.540, 376.540],
  ["M9", 184.540, 382.540],
  ["M9", 178.540, 376.540],
  ["M9", 178.540, 382.540],
  ["M9", 184.540, 418.540],
  ["M9", 184.540, 424.540],
  ["M9", 178.540, 418.540],
  ["M9", 178.540, 424.540],
  ["M9", 226.540, 16.540],
  ["M9", 226.540, 22.540],
  ["M9", 220.540, 16.540],
  ["M9", 220.540, 22.540],
  ["M9", 214.540, 16.540],
  ["M9", 214.540, 22.540],
  ["M9", 226.540, 58.540],
  ["M9", 226.540, 64.540],
  ["M9", 220.540, 58.540],
  ["M9", 220.540, 64.540],
  ["M9", 214.540, 58.540],
  ["M9", 214.540, 64.540],
  ["M9", 226.540, 94.540],
  ["M9", 226.540, 100.540],
  ["M9", 226.540, 106.540],
  ["M9", 220.540, 94.540],
  ["M9", 220.540, 100.540],
  ["M9", 220.540, 106.540],
  ["M9", 214.540, 94.540],
  ["M9", 214.540, 100.540],
  ["M9", 214.540, 106.540],
  ["M9", 226.540, 136.540],
  ["M9", 226.540, 142.540],
  ["M9", 220.540, 136.540],
  ["M9", 220.540, 142.540],
  ["M9", 214.540, 136.540],
  ["M9", 214.540, 142.540],
  ["M9", 226.540, 178.540],
  ["M9", 226.540, 184.540],
  ["M9", 220.540, 178.540],
  ["M9", 220.540, 184.540],
  ["M9", 214.540, 178.540],
  ["M9", 214.540, 184.540],
  ["M9", 226.540, 214.540],
  ["M9", 226.540, 220.540],
  ["M9", 226.540, 226.540],
  ["M9", 220.540, 214.540],
  ["M9", 220.540, 220.540],
  ["M9", 220.540, 226.540],
  ["M9", 214.540, 214.540],
  ["M9", 214.540, 220.540],
  ["M9", 214.540, 226.540],
  ["M9", 226.540, 256.540],
  ["M9", 226.540, 262.540],
  ["M9", 220.540, 256.540],
  ["M9", 220.540, 262.540],
  ["M9", 214.540, 256.540],
  ["M9", 214.540, 262.540],
  ["M9", 226.540, 298.540],
  ["M9", 226.540, 304.540],
  ["M9", 220.540, 298.540],
  ["M9", 220.540, 304.540],
  ["M9", 214.540, 298.540],
  ["M9", 214.540, 304.540],
  ["M9", 226.540, 334.540],
  ["M9", 226.540, 340.540],
  ["M9", 226.540, 346.540],
  ["M9", 220.540, 334.540],
  ["M9", 220.540, 340.540],
  ["M9", 220.540, 346.540],
  ["M9", 214.540, 334.540],
  ["M9", 214.540, 340.540],
  ["M9", 214.540, 346.540],
  ["M9", 226.540, 376.540],
  ["M9", 226.540, 382.540],
  ["M9", 220.540, 376.540],
  ["M9", 220.540, 382.540],
  ["M9", 214.540, 376.540],
  ["M9", 214.540, 382.540],
  ["M9", 226.540, 418.540],
  ["M9", 226.540, 424.540],
  ["M9", 220.540, 418.540],
  ["M9", 220.540, 424.540],
  ["M9", 214.540, 418.540],
  ["M9", 214.540, 424.540],
  ["M9", 262.540, 16.540],
  ["M9", 262.540, 22.540],
  ["M9", 256.540, 16.540],
  ["M9", 256.540, 22.540],
  ["M9", 262.540, 58.540],
  ["M9", 262.540, 64.540],
  ["M9", 256.540, 58.540],
  ["M9", 256.540, 64.540],
  ["M9", 262.540, 94.540],
  ["M9", 262.540, 100.540],
  ["M9", 262.540, 106.540],
  ["M9", 256.540, 94.540],
  ["M9", 256.540, 100.540],
  ["M9", 256.540, 106.540],
  ["M9", 262.540, 136.540],
  ["M9", 262.540, 142.540],
  ["M9", 256.540, 136.540],
  ["M9", 256.540, 142.540],
  ["M9", 262.540, 178.540],
  ["M9", 262.540, 184.540],
  ["M9", 256.540, 178.540],
  ["M9", 256.540, 184.540],
  ["M9", 262.540, 214.540],
  ["M9", 262.540, 220.540],
  ["M9", 262.540, 226.540],
  ["M9", 256.540, 214.540],
  ["M9", 256.540, 220.540],
  ["M9", 256.540, 226.540],
  ["M9", 262.540, 256.540],
  ["M9", 262.540, 262.540],
  ["M9", 256.540, 256.540],
  ["M9", 256.540, 262.540],
  ["M9", 262.540, 298.540],
  ["M9", 262.540, 304.540],
  ["M9", 256.540, 298.540],
  ["M9", 256.540, 304.540],
  ["M9", 262.540, 334.540],
  ["M9", 262.540, 340.540],
  ["M9", 262.540, 346.540],
  ["M9", 256.540, 334.540],
  ["M9", 256.540, 340.540],
  ["M9", 256.540, 346.540],
  ["M9", 262.540, 376.540],
  ["M9", 262.540, 382.540],
  ["M9", 256.540, 376.540],
  ["M9", 256.540, 382.540],
  ["M9", 262.540, 418.540],
  ["M9", 262.540, 424.540],
  ["M9", 256.540, 418.540],
  ["M9", 256.540, 424.540],
  ["M9", 304.540, 16.540],
  ["M9", 304.540, 22.540],
  ["M9", 298.540, 16.540],
  ["M9", 298.540, 22.540],
  ["M9", 304.540, 58.540],
  ["M9", 304.540, 64.540],
  ["M9", 298.540, 58.540],
  ["M9", 298.540, 64.540],
  ["M9", 304.540, 94.540],
  ["M9", 304.540, 100.540],
  ["M9", 304.540, 106.540],
  ["M9", 298.540, 94.540],
  ["M9", 298.540, 100.540],
  ["M9", 298.540, 106.540],
  ["M9", 304.540, 136.540],
  ["M9", 304.540, 142.540],
  ["M9", 298.540, 136.540],
  ["M9", 298.540, 142.540],
  ["M9", 304.540, 178.540],
  ["M9", 304.540, 184.540],
  ["M9", 298.540, 178.540],
  ["M9", 298.540, 184.540],
  ["M9", 304.540, 214.540],
  ["M9", 304.540, 220.540],
  ["M9", 304.540, 226.540],
  ["M9", 298.540, 214.540],
  ["M9", 298.540, 220.540],
  ["M9", 298.540, 226.540],
  ["M9", 304.540, 256.540],
  ["M9", 304.540, 262.540],
  ["M9", 298.540, 256.540],
  ["M9", 298.540, 262.540],
  ["M9", 304.540, 298.540],
  ["M9", 304.540, 304.540],
  ["M9", 298.540, 298.540],
  ["M9", 298.540, 304.540],
  ["M9", 304.540, 334.540],
  ["M9", 304.540, 340.540],
  ["M9", 304.540, 346.540],
  ["M9", 298.540, 334.540],
  ["M9", 298.540, 340.540],
  ["M9", 298.540, 346.540],
  ["M9", 304.540, 376.540],
  ["M9", 304.540, 382.540],
  ["M9", 298.540, 376.540],
  ["M9", 298.540, 382.540],
  ["M9", 304.540, 418.540],
  ["M9", 304.540, 424.540],
  ["M9", 298.540, 418.540],
  ["M9", 298.540, 424.540],
  ["M9", 346.540, 16.540],
  ["M9", 346.540, 22.540],
  ["M9", 340.540, 16.540],
  ["M9", 340.540, 22.540],
  ["M9", 334.540, 16.540],
  ["M9", 334.540, 22.540],
  ["M9", 346.540, 58.540],
  ["M9", 346.540, 64.540],
  ["M9", 340.540, 58.540],
  ["M9", 340.540, 64.540],
  ["M9", 334.540, 58.540],
  ["M9", 334.540, 64.540],
  ["M9", 346.540, 94.540],
  ["M9", 346.540, 100.540],
  ["M9", 346.540, 106.540],
  ["M9", 340.540, 94.540],
  ["M9", 340.540, 100.540],
  ["M9", 340.540, 106.540],
  ["M9", 334.540, 94.540],
  ["M9", 334.540, 100.540],
  ["M9", 334.540, 106.540],
  ["M9", 346.540, 136.540],
  ["M9", 346.540, 142.540],
  ["M9", 340.540, 136.540],
  ["M9", 340.540, 142.540],
  ["M9", 334.540, 136.540],
  ["M9", 334.540, 142.540],
  ["M9", 382.540, 16.540],
  ["M9", 382.540, 22.540],
  ["M9", 376.540, 16.540],
  ["M9", 376.540, 22.540],
  ["M9", 382.540, 58.540],
  ["M9", 382.540, 64.540],
  ["M9", 376.540, 58.540],
  ["M9", 376.540, 64.540],
  ["M9", 382.540, 94.540],
  ["M9", 382.540, 100.540],
  ["M9", 382.540, 106.540],
  ["M9", 376.540, 94.540],
  ["M9", 376.540, 100.540],
  ["M9", 376.540, 106.540],
  ["M9", 382.540, 136.540],
  ["M9", 382.540, 142.540],
  ["M9", 376.540, 136.540],
  ["M9", 376.540, 142.540],
  ["M9", 424.540, 16.540],
  ["M9", 424.540, 22.540],
  ["M9", 418.540, 16.540],
  ["M9", 418.540, 22.540],
  ["M9", 424.540, 58.540],
  ["M9", 424.540, 64.540],
  ["M9", 418.540, 58.540],
  ["M9", 418.540, 64.540],
  ["M9", 424.540, 94.540],
  ["M9", 424.540, 100.540],
  ["M9", 424.540, 106.540],
  ["M9", 418.540, 94.540],
  ["M9", 418.540, 100.540],
  ["M9", 418.540, 106.540],
  ["M9", 424.540, 136.540],
  ["M9", 424.540, 142.540],
  ["M9", 418.540, 136.540],
  ["M9", 418.540, 142.540],
  ["M9", 466.540, 16.540],
  ["M9", 466.540, 22.540],
  ["M9", 460.540, 16.540],
  ["M9", 460.540, 22.540],
  ["M9", 454.540, 16.540],
  ["M9", 454.540, 22.540],
  ["M9", 466.540, 58.540],
  ["M9", 466.540, 64.540],
  ["M9", 460.540, 58.540],
  ["M9", 460.540, 64.540],
  ["M9", 454.540, 58.540],
  ["M9", 454.540, 64.540],
  ["M9", 466.540, 94.540],
  ["M9", 466.540, 100.540],
  ["M9", 466.540, 106.540],
  ["M9", 460.540, 94.540],
  ["M9", 460.540, 100.540],
  ["M9", 460.540, 106.540],
  ["M9", 454.540, 94.540],
  ["M9", 454.540, 100.540],
  ["M9", 454.540, 106.540],
  ["M9", 466.540, 136.540],
  ["M9", 466.540, 142.540],
  ["M9", 460.540, 136.540],
  ["M9", 460.540, 142.540],
  ["M9", 454.540, 136.540],
  ["M9", 454.540, 142.540],
  ["M9", 502.540, 16.540],
  ["M9", 502.540, 22.540],
  ["M9", 496.540, 16.540],
  ["M9", 496.540, 22.540],
  ["M9", 502.540, 58.540],
  ["M9", 502.540, 64.540],
  ["M9", 496.540, 58.540],
  ["M9", 496.540, 64.540],
  ["M9", 502.540, 94.540],
  ["M9", 502.540, 100.540],
  ["M9", 502.540, 106.540],
  ["M9", 496.540, 94.540],
  ["M9", 496.540, 100.540],
  ["M9", 496.540, 106.540],
  ["M9", 502.540, 136.540],
  ["M9", 502.540, 142.540],
  ["M9", 496.540, 136.540],
  ["M9", 496.540, 142.540],
  ["M9", 544.540, 16.540],
  ["M9", 544.540, 22.540],
  ["M9", 538.540, 16.540],
  ["M9", 538.540, 22.540],
  ["M9", 544.540, 58.540],
  ["M9", 544.540, 64.540],
  ["M9", 538.540, 58.540],
  ["M9", 538.540, 64.540],
  ["M9", 544.540, 94.540],
  ["M9", 544.540, 100.540],
  ["M9", 544.540, 106.540],
  ["M9", 538.540, 94.540],
  ["M9", 538.540, 100.540],
  ["M9", 538.540, 106.540],
  ["M9", 544.540, 136.540],
  ["M9", 544.540, 142.540],
  ["M9", 538.540, 136.540],
  ["M9", 538.540, 142.540],
  ["M9", 586.540, 16.540],
  ["M9", 586.540, 22.540],
  ["M9", 580.540, 16.540],
  ["M9", 580.540, 22.540],
  ["M9", 574.540, 16.540],
  ["M9", 574.540, 22.540],
  ["M9", 586.540, 58.540],
  ["M9", 586.540, 64.540],
  ["M9", 580.540, 58.540],
  ["M9", 580.540, 64.540],
  ["M9", 574.540, 58.540],
  ["M9", 574.540, 64.540],
  ["M9", 586.540, 94.540],
  ["M9", 586.540, 100.540],
  ["M9", 586.540, 106.540],
  ["M9", 580.540, 94.540],
  ["M9", 580.540, 100.540],
  ["M9", 580.540, 106.540],
  ["M9", 574.540, 94.540],
  ["M9", 574.540, 100.540],
  ["M9", 574.540, 106.540],
  ["M9", 586.540, 136.540],
  ["M9", 586.540, 142.540],
  ["M9", 580.540, 136.540],
  ["M9", 580.540, 142.540],
  ["M9", 574.540, 136.540],
  ["M9", 574.540, 142.540],
  ["M9", 622.540, 16.540],
  ["M9", 622.540, 22.540],
  ["M9", 616.540, 16.540],
  ["M9", 616.540, 22.540],
  ["M9", 622.540, 58.540],
  ["M9", 622.540, 64.540],
  ["M9", 616.540, 58.540],
  ["M9", 616.540, 64.540],
  ["M9", 622.540, 94.540],
  ["M9", 622.540, 100.540],
  ["M9", 622.540, 106.540],
  ["M9", 616.540, 94.540],
  ["M9", 616.540, 100.540],
  ["M9", 616.540, 106.540],
  ["M9", 622.540, 136.540],
  ["M9", 622.540, 142.540],
  ["M9", 616.540, 136.540],
  ["M9", 616.540, 142.540],
  ["M9", 664.540, 16.540],
  ["M9", 664.540, 22.540],
  ["M9", 658.540, 16.540],
  ["M9", 658.540, 22.540],
  ["M9", 664.540, 58.540],
  ["M9", 664.540, 64.540],
  ["M9", 658.540, 58.540],
  ["M9", 658.540, 64.540],
  ["M9", 664.540, 94.540],
  ["M9", 664.540, 100.540],
  ["M9", 664.540, 106.540],
  ["M9", 658.540, 94.540],
  ["M9", 658.540, 100.540],
  ["M9", 658.540, 106.540],
  ["M9", 664.540, 136.540],
  ["M9", 664.540, 142.540],
  ["M9", 658.540, 136.540],
  ["M9", 658.540, 142.540],
]
sources.VSS = [
  ["M9", 43.540, 37.540],
  ["M9", 43.540, 43.540],
  ["M9", 37.540, 37.540],
  ["M9", 37.540, 43.540],
  ["M9", 43.540, 73.540],
  ["M9", 43.540, 79.540],
  ["M9", 43.540, 85.540],
  ["M9", 37.540, 73.540],
  ["M9", 37.540, 79.540],
  ["M9", 37.540, 85.540],
  ["M9", 43.540, 115.540],
  ["M9", 43.540, 121.540],
  ["M9", 37.540, 115.540],
  ["M9", 37.540, 121.540],
  ["M9", 43.540, 157.540],
  ["M9", 43.540, 163.540],
  ["M9", 37.540, 157.540],
  ["M9", 37.540, 163.540],
  ["M9", 43.540, 193.540],
  ["M9", 43.540, 199.540],
  ["M9", 43.540, 205.540],
  ["M9", 37.540, 193.540],
  ["M9", 37.540, 199.540],
  ["M9", 37.540, 205.540],
  ["M9", 43.540, 235.540],
  ["M9", 43.540, 241.540],
  ["M9", 37.540, 235.540],
  ["M9", 37.540, 241.540],
  ["M9", 43.540, 277.540],
  ["M9", 43.540, 283.540],
  ["M9", 37.540, 277.540],
  ["M9", 37.540, 283.540],
  ["M9", 43.540, 313.540],
  ["M9", 43.540, 319.540],
  ["M9", 43.540, 325.540],
  ["M9", 37.540, 313.540],
  ["M9", 37.540, 319.540],
  ["M9", 37.540, 325.540],
  ["M9", 43.540, 355.540],
  ["M9", 43.540, 361.540],
  ["M9", 37.540, 355.540],
  ["M9", 37.540, 361.540],
  ["M9", 43.540, 397.540],
  ["M9", 43.540, 403.540],
  ["M9", 37.540, 397.540],
  ["M9", 37.540, 403.540],
  ["M9", 43.540, 433.540],
  ["M9", 43.540, 439.540],
  ["M9", 43.540, 445.540],
  ["M9", 37.540, 433.540],
  ["M9", 37.540, 439.540],
  ["M9", 37.540, 445.540],
  ["M9", 85.540, 37.540],
  ["M9", 85.540, 43.540],
  ["M9", 79.540, 37.540],
  ["M9", 79.540, 43.540],
  ["M9", 73.540, 37.540],
  ["M9", 73.540, 43.540],
  ["M9", 85.540, 73.540],
  ["M9", 85.540, 79.540],
  ["M9", 85.540, 85.540],
  ["M9", 79.540, 73.540],
  ["M9", 79.540, 79.540],
  ["M9", 79.540, 85.540],
  ["M9", 73.540, 73.540],
  ["M9", 73.540, 79.540],
  ["M9", 73.540, 85.540],
  ["M9", 85.540, 115.540],
  ["M9", 85.540, 121.540],
  ["M9", 79.540, 115.540],
  ["M9", 79.540, 121.540],
  ["M9", 73.540, 115.540],
  ["M9", 73.540, 121.540],
  ["M9", 85.540, 157.540],
  ["M9", 85.540, 163.540],
  ["M9", 79.540, 157.540],
  ["M9", 79.540, 163.540],
  ["M9", 73.540, 157.540],
  ["M9", 73.540, 163.540],
  ["M9", 85.540, 193.540],
  ["M9", 85.540, 199.540],
  ["M9", 85.540, 205.540],
  ["M9", 79.540, 193.540],
  ["M9", 79.540, 199.540],
  ["M9", 79.540, 205.540],
  ["M9", 73.540, 193.540],
  ["M9", 73.540, 199.540],
  ["M9", 73.540, 205.540],
  ["M9", 85.540, 235.540],
  ["M9", 85.540, 241.540],
  ["M9", 79.540, 235.540],
  ["M9", 79.540, 241.540],
  ["M9", 73.540, 235.540],
  ["M9", 73.540, 241.540],
  ["M9", 85.540, 277.540],
  ["M9", 85.540, 283.540],
  ["M9", 79.540, 277.540],
  ["M9", 79.540, 283.540],
  ["M9", 73.540, 277.540],
  ["M9", 73.540, 283.540],
  ["M9", 85.540, 313.540],
  ["M9", 85.540, 319.540],
  ["M9", 85.540, 325.540],
  ["M9", 79.540, 313.540],
  ["M9", 79.540, 319.540],
  ["M9", 79.540, 325.540],
  ["M9", 73.540, 313.540],
  ["M9", 73.540, 319.540],
  ["M9", 73.540, 325.540],
  ["M9", 85.540, 355.540],
  ["M9", 85.540, 361.540],
  ["M9", 79.540, 355.540],
  ["M9", 79.540, 361.540],
  ["M9", 73.540, 355.540],
  ["M9", 73.540, 361.540],
  ["M9", 85.540, 397.540],
  ["M9", 85.540, 403.540],
  ["M9", 79.540, 397.540],
  ["M9", 79.540, 403.540],
  ["M9", 73.540, 397.540],
  ["M9", 73.540, 403.540],
  ["M9", 85.540, 433.540],
  ["M9", 85.540, 439.540],
  ["M9", 85.540, 445.540],
  ["M9", 79.540, 433.540],
  ["M9", 79.540, 439.540],
  ["M9", 79.540, 445.540],
  ["M9", 73.540, 433.540],
  ["M9", 73.540, 439.540],
  ["M9", 73.540, 445.540],
  ["M9", 121.540, 37.540],
  ["M9", 121.540, 43.540],
  ["M9", 115.540, 37.540],
  ["M9", 115.540, 43.540],
  ["M9", 121.540, 73.540],
  ["M9", 121.540, 79.540],
  ["M9", 121.540, 85.540],
  ["M9", 115.540, 73.540],
  ["M9", 115.540, 79.540],
  ["M9", 115.540, 85.540],
  ["M9", 121.540, 115.540],
  ["M9", 121.540, 121.540],
  ["M9", 115.540, 115.540],
  ["M9", 115.540, 121.540],
  ["M9", 121.540, 157.540],
  ["M9", 121.540, 163.540],
  ["M9", 115.540, 157.540],
  ["M9", 115.540, 163.540],
  ["M9", 121.540, 193.540],
  ["M9", 121.540, 199.540],
  ["M9", 121.540, 205.540],
  ["M9", 115.540, 193.540],
  ["M9", 115.540, 199.540],
  ["M9", 115.540, 205.540],
  ["M9", 121.540, 235.540],
  ["M9", 121.540, 241.540],
  ["M9", 115.540, 235.540],
  ["M9", 115.540, 241.540],
  ["M9", 121.540, 277.540],
  ["M9", 121.540, 283.540],
  ["M9", 115.540, 277.540],
  ["M9", 115.540, 283.540],
  ["M9", 121.540, 313.540],
  ["M9", 121.540, 319.540],
  ["M9", 121.540, 325.540],
  ["M9", 115.540, 313.540],
  ["M9", 115.540, 319.540],
  ["M9", 115.540, 325.540],
  ["M9", 121.540, 355.540],
  ["M9", 121.540, 361.540],
  ["M9", 115.540, 355.540],
  ["M9", 115.540, 361.540],
  ["M9", 121.540, 397.540],
  ["M9", 121.540, 403.540],
  ["M9", 115.540, 397.540],
  ["M9", 115.540, 403.540],
  ["M9", 121.540, 433.540],
  ["M9", 121.540, 439.540],
  ["M9", 121.540, 445.540],
  ["M9", 115.540, 433.540],
  ["M9", 115.540, 439.540],
  ["M9", 115.540, 445.540],
  ["M9", 163.540, 37.540],
  ["M9", 163.540, 43.540],
  ["M9", 157.540, 37.540],
  ["M9", 157.540, 43.540],
  ["M9", 163.540, 73.540],
  ["M9", 163.540, 79.540],
  ["M9", 163.540, 85.540],
  ["M9", 157.540, 73.540],
  ["M9", 157.540, 79.540],
  ["M9", 157.540, 85.540],
  ["M9", 163.540, 115.540],
  ["M9", 163.540, 121.540],
  ["M9", 157.540, 115.540],
  ["M9", 157.540, 121.540],
  ["M9", 163.540, 157.540],
  ["M9", 163.540, 163.540],
  ["M9", 157.540, 157.540],
  ["M9", 157.540, 163.540],
  ["M9", 163.540, 193.540],
  ["M9", 163.540, 199.540],
  ["M9", 163.540, 205.540],
  ["M9", 157.540, 193.540],
  ["M9", 157.540, 199.540],
  ["M9", 157.540, 205.540],
  ["M9", 163.540, 235.540],
  ["M9", 163.540, 241.540],
  ["M9", 157.540, 235.540],
  ["M9", 157.540, 241.540],
  ["M9", 163.540, 277.540],
  ["M9", 163.540, 283.540],
  ["M9", 157.540, 277.540],
  ["M9", 157.540, 283.540],
  ["M9", 163.540, 313.540],
  ["M9", 163.540, 319.540],
  ["M9", 163.540, 325.540],
  ["M9", 157.540, 313.540],
  ["M9", 157.540, 319.540],
  ["M9", 157.540, 325.540],
  ["M9", 163.540, 355.540],
  ["M9", 163.540, 361.540],
  ["M9", 157.540, 355.540],
  ["M9", 157.540, 361.540],
  ["M9", 163.540, 397.540],
  ["M9", 163.540, 403.540],
  ["M9", 157.540, 397.540],
  ["M9", 157.540, 403.540],
  ["M9", 163.540, 433.540],
  ["M9", 163.540, 439.540],
  ["M9", 163.540, 445.540],
  ["M9", 157.540, 433.540],
  ["M9", 157.540, 439.540],
  ["M9", 157.540, 445.540],
  ["M9", 205.540, 37.540],
  ["M9", 205.540, 43.540],
  ["M9", 199.540, 37.540],
  ["M9", 199.540, 43.540],
  ["M9", 193.540, 37.540],
  ["M9", 193.540, 43.540],
  ["M9", 205.540, 73.540],
  ["M9", 205.540, 79.540],
  ["M9", 205.540, 85.540],
  ["M9", 199.540, 73.540],
  ["M9", 199.540, 79.540],
  ["M9", 199.540, 85.540],
  ["M9", 193.540, 73.540],
  ["M9", 193.540, 79.540],
  ["M9", 193.540, 85.540],
  ["M9", 205.540, 115.540],
  ["M9", 205.540, 121.540],
  ["M9", 199.540, 115.540],
  ["M9", 199.540, 121.540],
  ["M9", 193.540, 115.540],
  ["M9", 193.540, 121.540],
  ["M9", 205.540, 157.540],
  ["M9", 205.540, 163.540],
  ["M9", 199.540, 157.540],
  ["M9", 199.540, 163.540],
  ["M9", 193.540, 157.540],
  ["M9", 193.540, 163.540],
  ["M9", 205.540, 193.540],
  ["M9", 205.540, 199.540],
  ["M9", 205.540, 205.540],
  ["M9", 199.540, 193.540],
  ["M9", 199.540, 199.540],
  ["M9", 199.540, 205.540],
  ["M9", 193.540, 193.540],
  ["M9", 193.540, 199.540],
  ["M9", 193.540, 205.540],
  ["M9", 205.540, 235.540],
  ["M9", 205.540, 241.540],
  ["M9", 199.540, 235.540],
  ["M9", 199.540, 241.540],
  ["M9", 193.540, 235.540],
  ["M9", 193.540, 241.540],
  ["M9", 205.540, 277.540],
  ["M9", 205.540, 283.540],
  ["M9", 199.540, 277.540],
  ["M9", 199.540, 283.540],
  ["M9", 193.540, 277.540],
  ["M9", 193.540, 283.540],
  ["M9", 205.540, 313.540],
  ["M9", 205.540, 319.540],
  ["M9", 205.540, 325.540],
  ["M9", 199.540, 313.540],
  ["M9", 199.540, 319.540],
  ["M9", 199.540, 325.540],
  ["M9", 193.540, 313.540],
  ["M9", 193.540, 319.540],
  ["M9", 193.540, 325.540],
  ["M9", 205.540, 355.540],
  ["M9", 205.540, 361.540],
  ["M9", 199.540, 355.540],
  ["M9", 199.540, 361.540],
  ["M9", 193.540, 355.540],
  ["M9", 193.540, 361.540],
  ["M9", 205.540, 397.540],
  ["M9", 205.540, 403.540],
  ["M9", 199.540, 397.540],
  ["M9", 199.540, 403.540],
  ["M9", 193.540, 397.540],
  ["M9", 193.540, 403.540],
  ["M9", 205.540, 433.540],
  ["M9", 205.540, 439.540],
  ["M9", 205.540, 445.540],
  ["M9", 199.540, 433.540],
  ["M9", 199.540, 439.540],
  ["M9", 199.540, 445.540],
  ["M9", 193.540, 433.540],
  ["M9", 193.540, 439.540],
  ["M9", 193.540, 445.540],
  ["M9", 241.540, 37.540],
  ["M9", 241.540, 43.540],
  ["M9", 235.540, 37.540],
  ["M9", 235.540, 43.540],
  ["M9", 241.540, 73.540],
  ["M9", 241.540, 79.540],
  ["M9", 241.540, 85.540],
  ["M9", 235.540, 73.540],
  ["M9", 235.540, 79.540],
  ["M9", 235.540, 85.540],
  ["M9", 241.540, 115.540],
  ["M9", 241.540, 121.540],
  ["M9", 235.540, 115.540],
  ["M9", 235.540, 121.540],
  ["M9", 241.540, 157.540],
  ["M9", 241.540, 163.540],
  ["M9", 235.540, 157.540],
  ["M9", 235.540, 163.540],
  ["M9", 241.540, 193.540],
  ["M9", 241.540, 199.540],
  ["M9", 241.540, 205.540],
  ["M9", 235.540, 193.540],
  ["M9", 235.540, 199.540],
  ["M9", 235.540, 205.540],
  ["M9", 241.540, 235.540],
  ["M9", 241.540, 241.540],
  ["M9", 235.540, 235.540],
  ["M9", 235.540, 241.540],
  ["M9", 241.540, 277.540],
  ["M9", 241.540, 283.540],
  ["M9", 235.540, 277.540],
  ["M9", 235.540, 283.540],
  ["M9", 241.540, 313.540],
  ["M9", 241.540, 319.540],
  ["M9", 241.540, 325.540],
  ["M9", 235.540, 313.540],
  ["M9", 235.540, 319.540],
  ["M9", 235.540, 325.540],
  ["M9", 241.540, 355.540],
  ["M9", 241.540, 361.540],
  ["M9", 235.540, 355.540],
  ["M9", 235.540, 361.540],
  ["M9", 241.540, 397.540],
  ["M9", 241.540, 403.540],
  ["M9", 235.540, 397.540],
  ["M9", 235.540, 403.540],
  ["M9", 241.540, 433.540],
  ["M9", 241.540, 439.540],
  ["M9", 241.540, 445.540],
  ["M9", 235.540, 433.540],
  ["M9", 235.540, 439.540],
  ["M9", 235.540, 445.540],
  ["M9", 283.540, 37.540],
  ["M9", 283.540, 43.540],
  ["M9", 277.540, 37.540],
  ["M9", 277.540, 43.540],
  ["M9", 283.540, 73.540],
  ["M9", 283.540, 79.540],
  ["M9", 283.540, 85.540],
  ["M9", 277.540, 73.540],
  ["M9", 277.540, 79.540],
  ["M9", 277.540, 85.540],
  ["M9", 283.540, 115.540],
  ["M9", 283.540, 121.540],
  ["M9", 277.540, 115.540],
  ["M9", 277.540, 121.540],
  ["M9", 283.540, 157.540],
  ["M9", 283.540, 163.540],
  ["M9", 277.540, 157.540],
  ["M9", 277.540, 163.540],
  ["M9", 283.540, 193.540],
  ["M9", 283.540, 199.540],
  ["M9", 283.540, 205.540],
  ["M9", 277.540, 193.540],
  ["M9", 277.540, 199.540],
  ["M9", 277.540, 205.540],
  ["M9", 283.540, 235.540],
  ["M9", 283.540, 241.540],
  ["M9", 277.540, 235.540],
  ["M9", 277.540, 241.540],
  ["M9", 283.540, 277.540],
  ["M9", 283.540, 283.540],
  ["M9", 277.540, 277.540],
  ["M9", 277.540, 283.540],
  ["M9", 283.540, 313.540],
  ["M9", 283.540, 319.540],
  ["M9", 283.540, 325.540],
  ["M9", 277.540, 313.540],
  ["M9", 277.540, 319.540],
  ["M9", 277.540, 325.540],
  ["M9", 283.540, 355.540],
  ["M9", 283.540, 361.540],
  ["M9", 277.540, 355.540],
  ["M9", 277.540, 361.540],
  ["M9", 283.540, 397.540],
  ["M9", 283.540, 403.540],
  ["M9", 277.540, 397.540],
  ["M9", 277.540, 403.540],
  ["M9", 283.540, 433.540],
  ["M9", 283.540, 439.540],
  ["M9", 283.540, 445.540],
  ["M9", 277.540, 433.540],
  ["M9", 277.540, 439.540],
  ["M9", 277.540, 445.540],
  ["M9", 325.540, 37.540],
  ["M9", 325.540, 43.540],
  ["M9", 319.540, 37.540],
  ["M9", 319.540, 43.540],
  ["M9", 313.540, 37.540],
  ["M9", 313.540, 43.540],
  ["M9", 325.540, 73.540],
  ["M9", 325.540, 79.540],
  ["M9", 325.540, 85.540],
  ["M9", 319.540, 73.540],
  ["M9", 319.540, 79.540],
  ["M9", 319.540, 85.540],
  ["M9", 313.540, 73.540],
  ["M9", 313.540, 79.540],
  ["M9", 313.540, 85.540],
  ["M9", 325.540, 115.540],
  ["M9", 325.540, 121.540],
  ["M9", 319.540, 115.540],
  ["M9", 319.540, 121.540],
  ["M9", 313.540, 115.540],
  ["M9", 313.540, 121.540],
  ["M9", 325.540, 157.540],
  ["M9", 325.540, 163.540],
  ["M9", 319.540, 157.540],
  ["M9", 319.540, 163.540],
  ["M9", 313.540, 157.540],
  ["M9", 313.540, 163.540],
  ["M9", 325.540, 193.540],
  ["M9", 325.540, 199.540],
  ["M9", 325.540, 205.540],
  ["M9", 319.540, 193.540],
  ["M9", 319.540, 199.540],
  ["M9", 319.540, 205.540],
  ["M9", 313.540, 193.540],
  ["M9", 313.540, 199.540],
  ["M9", 313.540, 205.540],
  ["M9", 325.540, 235.540],
  ["M9", 325.540, 241.540],
  ["M9", 319.540, 235.540],
  ["M9", 319.540, 241.540],
  ["M9", 313.540, 235.540],
  ["M9", 313.540, 241.540],
  ["M9", 325.540, 277.540],
  ["M9", 325.540, 283.540],
  ["M9", 319.540, 277.540],
  ["M9", 319.540, 283.540],
  ["M9", 313.540, 277.540],
  ["M9", 313.540, 283.540],
  ["M9", 325.540, 313.540],
  ["M9", 325.540, 319.540],
  ["M9", 325.540, 325.540],
  ["M9", 319.540, 313.540],
  ["M9", 319.540, 319.540],
  ["M9", 319.540, 325.540],
  ["M9", 313.540, 313.540],
  ["M9", 313.540, 319.540],
  ["M9", 313.540, 325.540],
  ["M9", 325.540, 355.540],
  ["M9", 325.540, 361.540],
  ["M9", 319.540, 355.540],
  ["M9", 319.540, 361.540],
  ["M9", 313.540, 355.540],
  ["M9", 313.540, 361.540],
  ["M9", 325.540, 397.540],
  ["M9", 325.540, 403.540],
  ["M9", 319.540, 397.540],
  ["M9", 319.540, 403.540],
  ["M9", 313.540, 397.540],
  ["M9", 313.540, 403.540],
  ["M9", 325.540, 433.540],
  ["M9", 325.540, 439.540],
  ["M9", 325.540, 445.540],
  ["M9", 319.540, 433.540],
  ["M9", 319.540, 439.540],
  ["M9", 319.540, 445.540],
  ["M9", 313.540, 433.540],
  ["M9", 313.540, 439.540],
  ["M9", 313.540, 445.540],
  ["M9", 361.540, 37.540],
  ["M9", 361.540, 43.540],
  ["M9", 355.540, 37.540],
  ["M9", 355.540, 43.540],
  ["M9", 361.540, 73.540],
  ["M9", 361.540, 79.540],
  ["M9", 361.540, 85.540],
  ["M9", 355.540, 73.540],
  ["M9", 355.540, 79.540],
  ["M9", 355.540, 85.540],
  ["M9", 361.540, 115.540],
  ["M9", 361.540, 121.540],
  ["M9", 355.540, 115.540],
  ["M9", 355.540, 121.540],
  ["M9", 403.540, 37.540],
  ["M9", 403.540, 43.540],
  ["M9", 397.540, 37.540],
  ["M9", 397.540, 43.540],
  ["M9", 403.540, 73.540],
  ["M9", 403.540, 79.540],
  ["M9", 403.540, 85.540],
  ["M9", 397.540, 73.540],
  ["M9", 397.540, 79.540],
  ["M9", 397.540, 85.540],
  ["M9", 403.540, 115.540],
  ["M9", 403.540, 121.540],
  ["M9", 397.540, 115.540],
  ["M9", 397.540, 121.540],
  ["M9", 445.540, 37.540],
  ["M9", 445.540, 43.540],
  ["M9", 439.540, 37.540],
  ["M9", 439.540, 43.540],
  ["M9", 433.540, 37.540],
  ["M9", 433.540, 43.540],
  ["M9", 445.540, 73.540],
  ["M9", 445.540, 79.540],
  ["M9", 445.540, 85.540],
  ["M9", 439.540, 73.540],
  ["M9", 439.540, 79.540],
  ["M9", 439.540, 85.540],
  ["M9", 433.540, 73.540],
  ["M9", 433.540, 79.540],
  ["M9", 433.540, 85.540],
  ["M9", 445.540, 115.540],
  ["M9", 445.540, 121.540],
  ["M9", 439.540, 115.540],
  ["M9", 439.540, 121.540],
  ["M9", 433.540, 115.540],
  ["M9", 433.540, 121.540],
  ["M9", 481.540, 37.540],
  ["M9", 481.540, 43.540],
  ["M9", 475.540, 37.540],
  ["M9", 475.540, 43.540],
  ["M9", 481.540, 73.540],
  ["M9", 481.540, 79.540],
  ["M9", 481.540, 85.540],
  ["M9", 475.540, 73.540],
  ["M9", 475.540, 79.540],
  ["M9", 475.540, 85.540],
  ["M9", 481.540, 115.540],
  ["M9", 481.540, 121.540],
  ["M9", 475.540, 115.540],
  ["M9", 475.540, 121.540],
  ["M9", 523.540, 37.540],
  ["M9", 523.540, 43.540],
  ["M9", 517.540, 37.540],
  ["M9", 517.540, 43.540],
  ["M9", 523.540, 73.540],
  ["M9", 523.540, 79.540],
  ["M9", 523.540, 85.540],
  ["M9", 517.540, 73.540],
  ["M9", 517.540, 79.540],
  ["M9", 517.540, 85.540],
  ["M9", 523.540, 115.540],
  ["M9", 523.540, 121.540],
  ["M9", 517.540, 115.540],
  ["M9", 517.540, 121.540],
  ["M9", 565.540, 37.540],
  ["M9", 565.540, 43.540],
  ["M9", 559.540, 37.540],
  ["M9", 559.540, 43.540],
  ["M9", 553.540, 37.540],
  ["M9", 553.540, 43.540],
  ["M9", 565.540, 73.540],
  ["M9", 565.540, 79.540],
  ["M9", 565.540, 85.540],
  ["M9", 559.540, 73.540],
  ["M9", 559.540, 79.540],
  ["M9", 559.540, 85.540],
  ["M9", 553.540, 73.540],
  ["M9", 553.540, 79.540],
  ["M9", 553.540, 85.540],
  ["M9", 565.540, 115.540],
  ["M9", 565.540, 121.540],
  ["M9", 559.540, 115.540],
  ["M9", 559.540, 121.540],
  ["M9", 553.540, 115.540],
  ["M9", 553.540, 121.540],
  ["M9", 601.540, 37.540],
  ["M9", 601.540, 43.540],
  ["M9", 595.540, 37.540],
  ["M9", 595.540, 43.540],
  ["M9", 601.540, 73.540],
  ["M9", 601.540, 79.540],
  ["M9", 601.540, 85.540],
  ["M9", 595.540, 73.540],
  ["M9", 595.540, 79.540],
  ["M9", 595.540, 85.540],
  ["M9", 601.540, 115.540],
  ["M9", 601.540, 121.540],
  ["M9", 595.540, 115.540],
  ["M9", 595.540, 121.540],
  ["M9", 643.540, 37.540],
  ["M9", 643.540, 43.540],
  ["M9", 637.540, 37.540],
  ["M9", 637.540, 43.540],
  ["M9", 643.540, 73.540],
  ["M9", 643.540, 79.540],
  ["M9", 643.540, 85.540],
  ["M9", 637.540, 73.540],
  ["M9", 637.540, 79.540],
  ["M9", 637.540, 85.540],
  ["M9", 643.540, 115.540],
  ["M9", 643.540, 121.540],
  ["M9", 637.540, 115.540],
  ["M9", 637.540, 121.540],
  ["M9", 685.540, 37.540],
  ["M9", 685.540, 43.540],
  ["M9", 679.540, 37.540],
  ["M9", 679.540, 43.540],
  ["M9", 673.540, 37.540],
  ["M9", 673.540, 43.540],
  ["M9", 685.540, 73.540],
  ["M9", 685.540, 79.540],
  ["M9", 685.540, 85.540],
  ["M9", 679.540, 73.540],
  ["M9", 679.540, 79.540],
  ["M9", 679.540, 85.540],
  ["M9", 673.540, 73.540],
  ["M9", 673.540, 79.540],
  ["M9", 673.540, 85.540],
  ["M9", 685.540, 115.540],
  ["M9", 685.540, 121.540],
  ["M9", 679.540, 115.540],
  ["M9", 679.540, 121.540],
  ["M9", 673.540, 115.540],
  ["M9", 673.540, 121.540],
]

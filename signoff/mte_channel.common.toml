design = "designs/mte_channel.json"

# partition budgets, derived in the constraints document
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "replay_*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "hit_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/mte_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_channel.shift.sdc"]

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

# the ring handshake between ring_clk and clk; the reset ports are synchronous
# at the partition and cross nothing
[[crossing]]
scheme = "synchroniser"
from = ["u_station.u_cdc.ring_req", "u_station.u_cdc.core_ack", "u_station.u_cdc.core_ready"]
reason = "request, acknowledge and ready flags of the four-phase handshake, each into a two-flop synchronizer (mte_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_station.held_addr", "u_station.held_wdata", "u_station.held_write", "u_station.mask_data"]
to = ["u_station.u_cdc.core_payload"]
reason = "request fields, held stable by the ring side while its request is high, and copied once through the clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_station.u_cdc.held_rdata", "u_station.u_cdc.refused"]
to = ["u_station.u_cdc.ring_rdata", "u_station.u_cdc.ring_error"]
reason = "read data and error flag, held by the core side while its acknowledge is high, and taken by the ring side once the synchronized acknowledge is seen"

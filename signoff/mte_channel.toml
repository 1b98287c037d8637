include = "signoff/mte_channel.limits.toml"
design = "designs/mte_channel.json"

[files]
synth = "build/mte_channel/synth/synth.v"
def = "build/mte_channel/final/final.def"
gds = "build/mte_channel/final/final.gds"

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

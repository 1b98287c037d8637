include = "signoff/mte_top.limits.toml"
design = "designs/mte_top.json"

[files]
synth = "build/mte_top/synth/synth.v"
def = "build/mte_top/final/final.def"
gds = "build/mte_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_top.shift.sdc"]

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

include = ["signoff/mte_top.limits.toml", "signoff/mte_top.common.toml"]

design = "build/mte_top/src/designs/mte_top.json"

# the metal-only ECO trial on the final layout (flow/eco_metal.tcl)
[files]
synth = "build/mte_top/synth/synth.v"
def = "build/mte_top/eco_trial/eco_trial.def"
gds = "build/mte_top/eco_trial/eco_trial.gds"

[frozen]
start = "build/mte_top/final/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree", "logic"]
reason = "a metal-only change: spare cells take the new connections, and no cell is added, moved or resized"

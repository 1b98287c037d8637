include = ["signoff/mte_channel.limits.toml", "signoff/mte_channel.common.toml"]

# the metal-only ECO trial on the final layout (flow/eco_metal.tcl)
[files]
synth = "build/mte_channel/synth/synth.v"
def = "build/mte_channel/eco_trial/eco_trial.def"
gds = "build/mte_channel/eco_trial/eco_trial.gds"

[frozen]
start = "build/mte_channel/final/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree", "logic"]
reason = "a metal-only change: spare cells take the new connections, and no cell is added, moved or resized"

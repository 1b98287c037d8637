include = ["signoff/mte_top.limits.toml", "signoff/mte_top.common.toml"]

design = "designs/mte_top.json"

[files]
synth = "build/mte_top/synth/synth.v"
def = "build/mte_top/final/final.def"
gds = "build/mte_top/final/final.gds"

include = ["signoff/mte_top.limits.toml", "signoff/mte_top.common.toml"]

# the frozen sources with the patches of eco/ (make copy-mte_top), from which
# the top is synthesised and laid out
design = "build/mte_top/src/designs/mte_top.json"

[files]
synth = "build/mte_top/synth/synth.v"
def = "build/mte_top/final/final.def"
gds = "build/mte_top/final/final.gds"

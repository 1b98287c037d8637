include = ["signoff/mte_channel.limits.toml", "signoff/mte_channel.common.toml"]

[files]
synth = "build/mte_channel/synth/synth.v"
def = "build/mte_channel/final/final.def"
gds = "build/mte_channel/final/final.gds"

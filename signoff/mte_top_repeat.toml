include = ["signoff/mte_top.limits.toml", "signoff/mte_top.common.toml"]

# release 1.3: REPEAT in bit 1 of FAIL, a metal-only change of the 1.2 top
# (eco/eco.mk), built and signed off at commit e25c01c only. RTL and bench
# are the patched copy, and the reference netlist is that copy synthesised
# by the flow's own synthesis script.
design = "build/repeat/src/designs/mte_top.json"

[files]
synth = "build/repeat/synth/synth.v"
def = "build/mte_top/repeat/final/final.def"
gds = "build/mte_top/repeat/final/final.gds"

# Function changes, so logic and netlist are not kept. The start is the 1.2
# top's final layout, whose DEF the ECO stage checks against the release record.
[frozen]
start = "build/mte_top/final/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_c13_dff_0"]
reason = "REPEAT's register is the spare flip-flop of cluster 13, joined to the leaf clknet_leaf_45_clk that clocks its u_stop neighbours; it is the clock tree's only new sink, and every other change is metal on spare cells"

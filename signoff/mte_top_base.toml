include = ["signoff/mte_top.limits.toml", "signoff/mte_top.common.toml"]

# the top's frozen sources under rtl/ with the locked bench and model, the
# base that the patches of eco/ apply to; only its function is checked
design = "designs/mte_top.json"

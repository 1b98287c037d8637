# The top is built from a copy of the sources under build/ with the patches
# of eco/ applied in order: REPEAT (release 1.3) and the hub crossing's busy
# window after a core reset (release 1.4). rtl/, tb/ and model/ keep the
# sources of release 1.2, which the locked benches test
TOP_PATCHES := eco/repeat.patch eco/hub_reset.patch
TOP_COPY := build/mte_top/src
TOP_COPY_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.sv tests/*/*.sv designs/*.json)

patched_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_COPY)/designs/mte_top.json)

$(STAMPS)/mte_top.copy: $(TOP_PATCHES) eco/apply.py $(TOP_COPY_SOURCES) FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(TOP_COPY)/designs/mte_top.json: $(STAMPS)/mte_top.copy
	$(PYTHON) eco/apply.py $(foreach patch,$(TOP_PATCHES),--patch $(patch)) --out $(TOP_COPY)

$(eval $(call patched_synth_rule,mte_top))
$(STAMPS)/mte_top.synth: $(TOP_COPY)/designs/mte_top.json

.PHONY: copy-mte_top
copy-mte_top: $(TOP_COPY)/designs/mte_top.json

# four-state runs from an unknown start through both resets: the patched RTL,
# and the top's final netlist with the partition's, once with both resets at
# their minimum lengths overlapping and once with the ring reset first
TOP_XPROP_BENCH := $(TOP_COPY)/tests/xprop/mte_top_xprop_tb.sv
TOP_XPROP_MODELS := $(foreach file,$(wildcard $(KIT)/verilog/*.v),-v $(file)) tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv

$(OWN_OUT)/mte_top/xprop/passed: $(TOP_COPY)/designs/mte_top.json $(KIT)/kit.sha256 FORCE
	@rm -f $@ && mkdir -p $(@D)
	timeout 900 $(SIMULATOR) sim $(TOP_XPROP_MODELS) $(patched_files) $(TOP_XPROP_BENCH) \
	    --top mte_top_xprop_tb +seed=$(SEED) 2>&1 | tee $(@D)/xprop.log
	grep -q '^xprop: passed' $(@D)/xprop.log
	touch $@

TOP_XPROP_ORDER_overlap :=
TOP_XPROP_ORDER_ring_first := +ring_first

$(OWN_OUT)/mte_top/xprop_netlist_%/passed: $(TOP_COPY)/designs/mte_top.json build/mte_top/final/final.odb build/mte_channel/final/final.odb $(KIT)/kit.sha256 FORCE
	@rm -f $@ && mkdir -p $(@D)
	timeout 1800 $(SIMULATOR) sim $(TOP_XPROP_MODELS) -v tests/scan/physical_cells.sv build/mte_top/final/final.v build/mte_channel/final/final.v \
	    $(TOP_XPROP_BENCH) --top mte_top_xprop_tb -nospecify --threads $(THREADS) +seed=$(SEED) +netlist $(TOP_XPROP_ORDER_$*) 2>&1 | tee $(@D)/xprop.log
	grep -q '^xprop: passed' $(@D)/xprop.log
	touch $@

.PHONY: xprop-netlist-mte_top
xprop-netlist-mte_top: $(foreach order,overlap ring_first,$(OWN_OUT)/mte_top/xprop_netlist_$(order)/passed)

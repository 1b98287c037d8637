SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# synthesis
define synth_rules
$(STAMPS)/$(1).synth: $(call rtl_files,$(1)) designs/$(1).json tools/synth.tcl constraints/$(1).func.sdc $(KIT)/kit.sha256 $(2) FORCE
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

build/$(1)/synth/synth.v: $(STAMPS)/$(1).synth
	@mkdir -p $$(@D)
	$(SYNTHESIS) tools/synth.tcl $(1) $(THREADS) $(call rtl_files,$(1)) 2>&1 | tee $$(@D)/synth.log
endef

CHANNEL_VIEWS := build/mte_channel/views/mte_channel.lef $(foreach corner,ss ff tt,build/mte_channel/views/mte_channel_$(corner).lib)
$(eval $(call synth_rules,mte_channel))

# timing views and abstract of the channel, one session a corner
VIEW_SOURCE ?= final

$(STAMPS)/mte_channel.views: build/mte_channel/$(VIEW_SOURCE)/$(VIEW_SOURCE).odb flow/views.tcl flow/mte_channel/setup.tcl constraints/mte_channel.func.sdc $(KIT)/kit.sha256 FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^))

build/mte_channel/views/mte_channel_%.lib: $(STAMPS)/mte_channel.views
	@mkdir -p $(@D)
	FLOW_BLOCK=mte_channel FLOW_CORNER=$* FLOW_SOURCE=$(VIEW_SOURCE) FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) FLOW_OUT=$(@D) FLOW_THREADS=$(THREADS) \
	    $(ROUTER) -exit flow/views.tcl 2>&1 | tee $(@D)/views_$*.log

build/mte_channel/views/mte_channel.lef: build/mte_channel/views/mte_channel_ss.lib

# the top's hand-off views, from its final layout
TOP_VIEWS := build/mte_top/views/mte_top.lef $(foreach corner,ss ff tt,build/mte_top/views/mte_top_$(corner).lib)

$(STAMPS)/mte_top.views: build/mte_top/final/final.odb flow/views.tcl flow/mte_top/setup.tcl constraints/mte_top.func.sdc $(CHANNEL_VIEWS) $(KIT)/kit.sha256 FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^))

build/mte_top/views/mte_top_%.lib: $(STAMPS)/mte_top.views
	@mkdir -p $(@D)
	FLOW_BLOCK=mte_top FLOW_CORNER=$* FLOW_SOURCE=final FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) FLOW_OUT=$(@D) FLOW_THREADS=$(THREADS) \
	    $(ROUTER) -exit flow/views.tcl 2>&1 | tee $(@D)/views_$*.log

build/mte_top/views/mte_top.lef: build/mte_top/views/mte_top_ss.lib

# layout stages, one session of the router each; the router's own options for
# the clock tree bound its skew and aim below the 60 ps clock slew limit
ROUTER_TREE_OPTIONS := -max_skew 30 -max_slew 45

define stage_rules
$(STAMPS)/$(1).$(2): $(3) flow/stage.tcl flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(if $(filter floorplan,$(2)),$(wildcard flow/$(1)/pdn.tcl flow/$(1)/targets.tcl)) $(wildcard flow/scan_*) constraints/$(1).func.sdc $(KIT)/kit.sha256 $(4) FORCE
	$$(call update_stamp,$$@,$$(filter-out FORCE,$$^))

build/$(1)/$(2)/$(2).odb: $(STAMPS)/$(1).$(2)
	@mkdir -p $$(@D)
	FLOW_BLOCK=$(1) FLOW_STAGE=$(2) FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) FLOW_OUT=$$(@D) FLOW_THREADS=$(THREADS) \
	    FLOW_TREE_OPTIONS='$(ROUTER_TREE_OPTIONS)' $(ROUTER) -exit flow/stage.tcl 2>&1 | tee $$(@D)/$(2).log
endef

block_views = $(if $(filter mte_top,$(1)),$(CHANNEL_VIEWS))
$(foreach block,$(BLOCKS),$(eval $(call stage_rules,$(block),floorplan,build/$(block)/synth/synth.v,$(call block_views,$(block)))))
$(foreach block,$(BLOCKS),$(eval $(call stage_rules,$(block),place,build/$(block)/floorplan/floorplan.odb,$(call block_views,$(block)))))
$(foreach block,$(BLOCKS),$(eval $(call stage_rules,$(block),cts,build/$(block)/place/place.odb,$(call block_views,$(block)) tools/tools.mk)))
$(foreach block,$(BLOCKS),$(eval $(call stage_rules,$(block),route,build/$(block)/cts/cts.odb,$(call block_views,$(block)) tools/route_trunks.tcl)))
$(foreach block,$(BLOCKS),$(eval $(call stage_rules,$(block),eco,build/$(block)/route/route.odb,$(call block_views,$(block)) flow/eco.tcl tools/routed_repair.tcl)))
$(foreach block,$(BLOCKS),$(eval $(call stage_rules,$(block),final,build/$(block)/eco/eco.odb,$(call block_views,$(block)))))

# equivalence of the channel's netlist with its RTL, in a folder named after
# the netlist; the checker wants real paths and its inputs one folder below the job
EQUIV_NETLIST ?= build/mte_channel/synth/synth.v
EQUIV_NAME = $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_DIR = build/mte_channel/equiv/$(EQUIV_NAME)
EQUIV_LIBERTY = $(sort $(wildcard $(KIT)/lib/ss/*.lib*)) $(wildcard $(KIT)/lib/typical/*.lib)

$(STAMPS)/mte_channel.equiv.$(EQUIV_NAME): $(EQUIV_NETLIST) $(call rtl_files,mte_channel) tools/eqcheck_mte_channel.yaml tools/eqcheck_job.py $(KIT)/kit.sha256 FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(EQUIV_DIR)/passed: $(STAMPS)/mte_channel.equiv.$(EQUIV_NAME) build/mte_channel/synth/synth.v
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(SYNTHESIS) ref --top mte_channel $(foreach file,$(EQUIV_LIBERTY),--lib $(file)) --remove-port scan_out \
	    --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(call rtl_files,mte_channel)
	cp -r build/mte_channel/synth/stages $(@D)/in/stages
	$(PYTHON) tools/eqcheck_job.py --template tools/eqcheck_mte_channel.yaml --netlist $(EQUIV_NETLIST) \
	    --out $(@D) --remove-port scan_out $(foreach file,$(EQUIV_LIBERTY),--liberty $(realpath $(file))) --threads $(THREADS)
	cd "$$(realpath $(@D))" && $(EQUIVALENCE) --config job.yaml 2>&1 | tee run.log
	touch $@

# the workload run of the testbench on the RTL
bench_field = $(shell $(PYTHON) -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print(" ".join(bench["$(2)"]) if isinstance(bench["$(2)"], list) else bench["$(2)"])' designs/$(1).json)

define bench_rules
.PHONY: bench-$(1)
bench-$(1): $(KIT)/kit.sha256
	@mkdir -p build/$(1)/bench
	$(SIMULATOR) sim $$(foreach file,$$(wildcard $(KIT)/verilog/*.v),-v $$(file)) $(call rtl_files,$(1)) $(call bench_field,$(1),files) --top $(call bench_field,$(1),top) \
	    $(firstword $(call bench_field,$(1),plusargs)) +period_ns=1 2>&1 | tee build/$(1)/bench/bench.log
endef
$(foreach block,$(BLOCKS),$(eval $(call bench_rules,$(block))))

# scan shift through every chain of the latest placed or final netlist; at the
# top the partition's netlist is read too, so its chains are shifted through
SCAN_MODELS = $(foreach file,$(wildcard $(KIT)/verilog/*.v) tests/scan/physical_cells.sv,-v $(file)) \
    tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv

$(OWN_OUT)/%/scan/passed: $(KIT)/kit.sha256 flow/scan_chains.py tests/scan/scan_shift_tb.sv FORCE
	@rm -f $@ && mkdir -p $(@D)
	@test -n "$(call scan_netlists,$*)" || { echo "scan: no placed or final netlist of $*"; exit 1; }
	$(PYTHON) flow/scan_chains.py --top $* $(foreach file,$(call scan_netlists,$*),--netlist $(file)) \
	    $(foreach file,$(wildcard $(KIT)/lef/*.lef),--lef $(file)) --include $(@D)/chains.svh 2>&1 | tee $(@D)/chains.log
	timeout 1800 $(SIMULATOR) sim $(SCAN_MODELS) $(call scan_netlists,$*) tests/scan/scan_shift_tb.sv \
	    +incdir+$(@D) $(if $(filter mte_top,$*),+define+SCAN_TOP) --top scan_shift_tb -nospecify --threads $(THREADS) 2>&1 | tee $(@D)/scan.log
	grep -q '^scan shift: passed' $(@D)/scan.log
	touch $@

# four-state run of each level's RTL from an unknown start through its resets
$(OWN_OUT)/%/xprop/passed: $(KIT)/kit.sha256 tests/xprop/%_xprop_tb.sv FORCE
	@rm -f $@ && mkdir -p $(@D)
	timeout 900 $(SIMULATOR) sim $(foreach file,$(wildcard $(KIT)/verilog/*.v),-v $(file)) tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv \
	    $(call rtl_files,$*) tests/xprop/$*_xprop_tb.sv --top $*_xprop_tb +seed=$(SEED) 2>&1 | tee $(@D)/xprop.log
	grep -q '^xprop: passed' $(@D)/xprop.log
	touch $@

# synthesis of a patched copy of the sources (eco/), by the same script; the
# top is synthesised from its patched copy. The stamp follows the copy's RTL,
# not the patches or the design file, whose bench changes leave the netlist
# as it is
define patched_synth_rule
$(STAMPS)/$(1).synth: $(STAMPS)/$(1).copy tools/synth.tcl constraints/mte_top.func.sdc $(KIT)/kit.sha256 $(CHANNEL_VIEWS) FORCE
	$$(call update_stamp,$$@,$$(filter-out FORCE $(STAMPS)/$(1).copy %/designs/mte_top.json,$$^) $$(call patched_files,$(1)))

build/$(1)/synth/synth.v: $(STAMPS)/$(1).synth
	@mkdir -p $$(@D)
	SYNTH_OUT=$$(@D) $(SYNTHESIS) tools/synth.tcl mte_top $(THREADS) $$(call patched_files,$(1)) 2>&1 | tee $$(@D)/synth.log
endef

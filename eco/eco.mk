# Release 1.4 lays the top out again from the patched sources (patched.mk),
# so the Makefile no longer includes this file, nor does CI run it. It and
# the change list, wire-length and register-path scripts beside it run at
# commit e25c01c, which builds release 1.3.
# Release 1.3 is a functional metal-only change of the released 1.2 top: the
# patch in eco/ applies to a copy of the frozen sources under build/, the copy
# is synthesised for the equivalence check, and the change list rewires spare
# cells on the 1.2 top's final database
ECO := repeat
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.sv tests/*/*.sv designs/*.json)
ECO_COPY := build/$(ECO)/src

patched_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/$(1)/src/designs/mte_top.json)

$(STAMPS)/$(ECO).copy: eco/$(ECO).patch eco/apply.py $(ECO_SOURCES) FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(ECO_COPY)/designs/mte_top.json: $(STAMPS)/$(ECO).copy
	$(PYTHON) eco/apply.py --patch eco/$(ECO).patch --out $(ECO_COPY)

$(eval $(call patched_synth_rule,$(ECO)))
$(STAMPS)/$(ECO).synth: $(ECO_COPY)/designs/mte_top.json

.PHONY: copy-$(ECO) synth-$(ECO) bench-$(ECO)
copy-$(ECO): $(ECO_COPY)/designs/mte_top.json
synth-$(ECO): build/$(ECO)/synth/synth.v

# the change list starts only from the top's final layout of release 1.2, as
# recorded in its clean-checkout run; the masks of that layout are the base
ECO_START := build/mte_top/final
ECO_LAYOUT := build/mte_top/$(ECO)/final
ECO_RELEASE_RECORD := runs/release-1.2.rst
ECO_INPUTS := flow/eco_metal.tcl flow/routing.tcl flow/wires.tcl flow/mte_top/setup.tcl flow/mte_top/targets.tcl \
    eco/$(ECO).changes constraints/mte_top.func.sdc $(KIT)/kit.sha256 $(ECO_RELEASE_RECORD)

$(STAMPS)/mte_top.$(ECO): $(ECO_START)/final.odb $(ECO_START)/final.def FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^) $(ECO_INPUTS))

$(ECO_LAYOUT)/final.odb: $(STAMPS)/mte_top.$(ECO)
	@expected=$$(sed -n 's/^``mte_top`` *final layout *``final\/final.def`` *``\([0-9a-f]\{64\}\)``.*/\1/p' $(ECO_RELEASE_RECORD)); \
	  actual=$$(sha256sum $(ECO_START)/final.def | cut -d ' ' -f 1); \
	  test -n "$$expected" || { echo "$(ECO): no final layout of mte_top in $(ECO_RELEASE_RECORD)"; exit 1; }; \
	  if [ "$$expected" != "$$actual" ]; then \
	    echo "$(ECO): $(ECO_START)/final.def is $$actual, not the released $$expected"; exit 1; \
	  fi; \
	  echo "$(ECO): start $(ECO_START)/final.def is the released layout $$actual"
	@mkdir -p $(@D)
	FLOW_BLOCK=mte_top FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) FLOW_OUT=$(@D) FLOW_THREADS=$(THREADS) \
	    ECO_START=$(ECO_START)/final.odb ECO_CHANGES=eco/$(ECO).changes \
	    $(ROUTER) -exit flow/eco_metal.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb build/mte_channel/final/final.gds flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd block_files=build/mte_channel/final/final.gds -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(@D)/gds.log

# The scan check takes a flip-flop named as a spare for an unused one, whose
# clock, enable and scan input must be tied, so it reads a copy of the changed
# netlist in which the spare flip-flops that the change list connects are renamed
ECO_SCAN_NETLIST := build/mte_top/$(ECO)/scan/final.v
ECO_USED_SPARES = $(shell sed -n 's/^make *\(spare_c[0-9]*_dff_[0-9]*\) .*/\1/p' eco/$(ECO).changes | sort -u)

$(ECO_SCAN_NETLIST): $(ECO_LAYOUT)/final.odb eco/$(ECO).changes
	@mkdir -p $(@D)
	sed $(foreach inst,$(ECO_USED_SPARES),-e 's/\<$(inst)\>/used_$(inst)/g') $(ECO_LAYOUT)/final.v > $@
	@test -n "$(ECO_USED_SPARES)" && ! grep -q ' $(firstword $(ECO_USED_SPARES)) ' $@

.PHONY: eco-$(ECO) signoff-mte_top_$(ECO)
eco-$(ECO): $(ECO_LAYOUT)/final.gds build/$(ECO)/synth/synth.v $(ECO_SCAN_NETLIST)

signoff-mte_top_$(ECO): eco-$(ECO) $(KIT)/kit.sha256
	signoff run signoff/mte_top_$(ECO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# timing views and abstract of the changed top, one session a corner. The
# views script reads a level's final database under its root, so it is given
# a root whose mte_top/final is the changed layout and whose other folders are
# the project's own
ECO_ROOT := build/$(ECO)/root
ECO_VIEWS := build/mte_top/$(ECO)/views
ECO_TOP_VIEWS := $(ECO_VIEWS)/mte_top.lef $(foreach corner,ss ff tt,$(ECO_VIEWS)/mte_top_$(corner).lib)

$(ECO_ROOT)/build/mte_top/final/final.odb: $(ECO_LAYOUT)/final.odb
	rm -rf $(ECO_ROOT) && mkdir -p $(ECO_ROOT)/build/mte_top
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(ECO_ROOT)/
	ln -s $(CURDIR)/build/mte_channel $(ECO_ROOT)/build/mte_channel
	ln -s $(CURDIR)/$(ECO_LAYOUT) $(ECO_ROOT)/build/mte_top/final

$(STAMPS)/mte_top.$(ECO).views: $(ECO_ROOT)/build/mte_top/final/final.odb flow/views.tcl flow/mte_top/setup.tcl constraints/mte_top.func.sdc $(CHANNEL_VIEWS) $(KIT)/kit.sha256 FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(ECO_VIEWS)/mte_top_%.lib: $(STAMPS)/mte_top.$(ECO).views
	@mkdir -p $(@D)
	FLOW_BLOCK=mte_top FLOW_CORNER=$* FLOW_SOURCE=final FLOW_ROOT=$(ECO_ROOT) FLOW_KIT=$(KIT) FLOW_OUT=$(@D) FLOW_THREADS=$(THREADS) \
	    $(ROUTER) -exit flow/views.tcl 2>&1 | tee $(@D)/views_$*.log

$(ECO_VIEWS)/mte_top.lef: $(ECO_VIEWS)/mte_top_ss.lib

.PHONY: views-mte_top_$(ECO)
views-mte_top_$(ECO): $(ECO_TOP_VIEWS)

# four-state run from an unknown start through both resets, on the patched RTL
# and on the changed top's netlist with the partition's; the patched bench
# also requires both bits of every FAIL read to be known. The netlist runs
# twice: with the resets in the power-up order of doc/integration.rst, and
# with the RTL run's overlapping resets, under which the hub's crossing can
# take an unknown request before the ring reset has reached it
ECO_XPROP_BENCH := $(ECO_COPY)/tests/xprop/mte_top_xprop_tb.sv
ECO_XPROP_MODELS := $(foreach file,$(wildcard $(KIT)/verilog/*.v),-v $(file)) tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv

$(OWN_OUT)/mte_top_$(ECO)/xprop/passed: $(ECO_COPY)/designs/mte_top.json $(KIT)/kit.sha256 FORCE
	@rm -f $@ && mkdir -p $(@D)
	timeout 900 $(SIMULATOR) sim $(ECO_XPROP_MODELS) $(call patched_files,$(ECO)) $(ECO_XPROP_BENCH) \
	    --top mte_top_xprop_tb +seed=$(SEED) 2>&1 | tee $(@D)/xprop.log
	grep -q '^xprop: passed' $(@D)/xprop.log
	touch $@

ECO_XPROP_ORDER_ordered := +ring_first
ECO_XPROP_ORDER_overlap :=

$(OWN_OUT)/mte_top_$(ECO)/xprop_netlist_%/passed: $(ECO_COPY)/designs/mte_top.json $(ECO_LAYOUT)/final.odb build/mte_channel/final/final.odb $(KIT)/kit.sha256 FORCE
	@rm -f $@ && mkdir -p $(@D)
	timeout 1800 $(SIMULATOR) sim $(ECO_XPROP_MODELS) -v tests/scan/physical_cells.sv $(ECO_LAYOUT)/final.v build/mte_channel/final/final.v \
	    $(ECO_XPROP_BENCH) --top mte_top_xprop_tb -nospecify --threads $(THREADS) +seed=$(SEED) +netlist $(ECO_XPROP_ORDER_$*) 2>&1 | tee $(@D)/xprop.log
	grep -q '^xprop: passed' $(@D)/xprop.log
	touch $@

.PHONY: xprop-$(ECO) xprop-netlist-$(ECO) xprop-netlist-overlap-$(ECO)
xprop-$(ECO): $(OWN_OUT)/mte_top_$(ECO)/xprop/passed
xprop-netlist-$(ECO): $(OWN_OUT)/mte_top_$(ECO)/xprop_netlist_ordered/passed
xprop-netlist-overlap-$(ECO): $(OWN_OUT)/mte_top_$(ECO)/xprop_netlist_overlap/passed

# worst setup and hold paths into and out of the new register, at SS and FF
ECO_REGISTERS = $(ECO_USED_SPARES)

$(OWN_OUT)/mte_top_$(ECO)/register_paths_%.txt: $(ECO_LAYOUT)/final.odb eco/register_paths.tcl $(KIT)/kit.sha256
	@mkdir -p $(@D)
	FLOW_KIT=$(KIT) FLOW_ROOT=$(CURDIR) PATHS_CORNER=$* PATHS_NETLIST=$(ECO_LAYOUT)/final.v PATHS_SPEF=$(ECO_LAYOUT)/final.spef \
	    PATHS_REGISTERS="$(ECO_REGISTERS)" sta -exit eco/register_paths.tcl > $@ 2>&1
	@grep -c '^register paths' $@ | grep -qx 4

.PHONY: register-paths-$(ECO)
register-paths-$(ECO): $(foreach corner,ss ff,$(OWN_OUT)/mte_top_$(ECO)/register_paths_$(corner).txt)

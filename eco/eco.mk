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

.PHONY: eco-$(ECO) signoff-mte_top_$(ECO)
eco-$(ECO): $(ECO_LAYOUT)/final.gds build/$(ECO)/synth/synth.v

signoff-mte_top_$(ECO): eco-$(ECO) $(KIT)/kit.sha256
	signoff run signoff/mte_top_$(ECO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BLOCKS := mte_channel mte_top
LAYOUT_STAGES := floorplan place cts route eco final
THREADS ?= 4
# jobs of a sign-off run, which may take all cores while it runs alone
SIGNOFF_JOBS ?= $(THREADS)
PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT := build/kit
STAMPS := build/stamps

rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# a stamp is rewritten only when the hash of its inputs changes, so that
# later steps follow content, not dates
define update_stamp
@mkdir -p $(dir $(1))
@new=$(1).new.$$$$; sha256sum $(2) | sha256sum > $$new; \
  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: all kit ci clean pictures FORCE
all: $(foreach block,$(BLOCKS),place-$(block))

# checks of every landing: sources, constraints, and the partition through placement
ci:
	bash tests/ci.sh

# kit
kit: $(KIT)/kit.sha256

$(STAMPS)/kit: flow/kit/make_kit.py FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(KIT)/kit.sha256: $(STAMPS)/kit
	$(PYTHON) flow/kit/make_kit.py --out $(KIT)

# own checks write under OWN_OUT, and read the latest placed or final layout
# of each block unless NETLIST_<block> or LAYOUT_<block> names another
OWN_OUT ?= build
own_netlist = $(or $(NETLIST_$(1)),$(lastword $(wildcard build/$(1)/place/place.v build/$(1)/final/final.v)))
own_layout = $(or $(LAYOUT_$(1)),$(lastword $(wildcard build/$(1)/place/place.def build/$(1)/final/final.def)))
scan_netlists = $(strip $(or $(SCAN_NETLIST_$(1)),$(call own_netlist,$(1))) $(if $(filter mte_top,$(1)),$(call own_netlist,mte_channel)))

include tools/tools.mk

# flow libraries that the layout stages source, so that a change reruns them
$(foreach block,$(BLOCKS),$(STAMPS)/$(block).cts): flow/clock_tree.tcl
$(foreach block,$(BLOCKS),$(STAMPS)/$(block).route $(STAMPS)/$(block).eco): flow/routing.tcl
$(foreach block,$(BLOCKS),$(STAMPS)/$(block).final): flow/wires.tcl
$(STAMPS)/mte_top.cts $(STAMPS)/mte_top.eco $(STAMPS)/mte_top.final: flow/ports.tcl
$(STAMPS)/mte_top.eco: flow/hold_recovery.tcl
$(foreach block,$(BLOCKS),$(STAMPS)/$(block).cts): flow/scan_order.tcl
$(foreach block,$(BLOCKS),$(eval $(foreach stage,place cts route final,$(STAMPS)/$(block).$(stage)): flow/$(block)/targets.tcl))
$(foreach block,$(BLOCKS),$(STAMPS)/$(block).place): $(STAMPS)/%.place: flow/spares.tcl flow/%/spares.mix

# targets by block and stage
define block_targets
.PHONY: synth-$(1) early-$(1) $(foreach stage,$(LAYOUT_STAGES),$(stage)-$(1))
synth-$(1): build/$(1)/synth/synth.v
$(foreach stage,$(LAYOUT_STAGES),$(stage)-$(1): build/$(1)/$(stage)/$(stage).odb
)
early-$(1): $(KIT)/kit.sha256 build/$(1)/synth/synth.v
	signoff run signoff/$(1).toml --early $$(call latest_layout,$(1)) --out build/signoff/$(1).early

.PHONY: signoff-$(1) check-$(1)
signoff-$(1): $(KIT)/kit.sha256
	$(if $(filter mte_top,$(1)),$(PYTHON) flow/power_sources.py --check --bumps build/mte_top/floorplan/bumps.toml --settings signoff/mte_top.common.toml)
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

check-$(1): build/$(1)/place/place.odb
	FLOW_BLOCK=$(1) FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) openroad -exit -no_init flow/check_floorplan.tcl
endef

# sign-off before routing takes the latest placed layout, else the netlist
latest_layout = $(lastword build/$(1)/synth/synth.v $(wildcard build/$(1)/floorplan/floorplan.def build/$(1)/place/place.def))

$(foreach block,$(BLOCKS),$(eval $(call block_targets,$(block))))

# the top's bump sources in its sign-off settings, from its floorplan
.PHONY: power-sources
power-sources: build/mte_top/floorplan/floorplan.odb
	$(PYTHON) flow/power_sources.py --bumps build/mte_top/floorplan/bumps.toml --settings signoff/mte_top.common.toml

# equivalence
.PHONY: equiv-mte_channel views-mte_channel views-mte_top
equiv-mte_channel: $(EQUIV_DIR)/passed
views-mte_channel: $(CHANNEL_VIEWS)
views-mte_top: $(TOP_VIEWS)

# the final layout in GDS with the cells' layouts; the memories have none
# and stay black boxes
PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHANNEL_LEFS = $(realpath $(KIT)/lef/asap7_tech_1x_201209.lef $(filter-out %tech_1x_201209.lef,$(sort $(wildcard $(KIT)/lef/*.lef))))

.PHONY: gds-mte_channel
gds-mte_channel: build/mte_channel/final/final.gds

build/mte_channel/final/final.gds: build/mte_channel/final/final.odb flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=build/mte_channel/final/final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CHANNEL_LEFS)" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(@D)/gds.log

# the top in GDS, each partition instance taking the partition's own layout,
# whose memories stay black boxes
TOP_LEFS = $(CHANNEL_LEFS) $(realpath build/mte_channel/views/mte_channel.lef)

.PHONY: gds-mte_top
gds-mte_top: build/mte_top/final/final.gds

build/mte_top/final/final.gds: build/mte_top/final/final.odb build/mte_channel/final/final.gds flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=build/mte_top/final/final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd block_files=build/mte_channel/final/final.gds -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(@D)/gds.log

# metal-only ECO trial of each level, on its final database, in a folder of
# its own; its sign-off configuration compares it with the final layout
ECO_TRIAL_INPUTS = flow/eco_metal.tcl flow/routing.tcl flow/wires.tcl flow/$(1)/setup.tcl flow/$(1)/targets.tcl \
    flow/$(1)/eco_trial.txt constraints/$(1).func.sdc $(KIT)/kit.sha256

.PHONY: eco-trial $(foreach block,$(BLOCKS),eco-trial-$(block) eco-signoff-$(block))
eco-trial: $(foreach block,$(BLOCKS),eco-signoff-$(block))

$(foreach block,$(BLOCKS),eco-trial-$(block)): eco-trial-%: build/%/eco_trial/eco_trial.gds

$(foreach block,$(BLOCKS),$(STAMPS)/$(block).eco_trial): $(STAMPS)/%.eco_trial: build/%/final/final.odb FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^) $(call ECO_TRIAL_INPUTS,$*))

$(foreach block,$(BLOCKS),build/$(block)/eco_trial/eco_trial.odb): build/%/eco_trial/eco_trial.odb: $(STAMPS)/%.eco_trial
	@mkdir -p $(@D)
	FLOW_BLOCK=$* FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) FLOW_OUT=$(@D) FLOW_THREADS=$(THREADS) \
	    ECO_START=build/$*/final/final.odb ECO_CHANGES=flow/$*/eco_trial.txt \
	    $(ROUTER) -exit flow/eco_metal.tcl 2>&1 | tee $(@D)/eco_trial.log

build/mte_channel/eco_trial/eco_trial.gds: build/mte_channel/eco_trial/eco_trial.odb flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=build/mte_channel/eco_trial/eco_trial.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CHANNEL_LEFS)" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(@D)/gds.log

build/mte_top/eco_trial/eco_trial.gds: build/mte_top/eco_trial/eco_trial.odb build/mte_channel/final/final.gds flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=build/mte_top/eco_trial/eco_trial.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd block_files=build/mte_channel/final/final.gds -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(@D)/gds.log

$(foreach block,$(BLOCKS),eco-signoff-$(block)): eco-signoff-%: eco-trial-% $(KIT)/kit.sha256
	signoff run signoff/$*_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# pictures
PICTURES := $(foreach block,$(BLOCKS),$(foreach stage,$(LAYOUT_STAGES),$(wildcard build/$(block)/$(stage)/$(stage).def)))

pictures: $(patsubst %.def,%.png,$(PICTURES))

build/%.png: build/%.def flow/picture.tcl $(KIT)/kit.sha256
	QT_QPA_PLATFORM=offscreen FLOW_KIT=$(KIT) PICTURE_DEF=$< PICTURE_OUT=$@ \
	    openroad -exit -no_init flow/picture.tcl > $@.log 2>&1

# own checks, beside those of sign-off; make -k own-checks runs them all
SEED ?= 1
MODES := func shift
CORNERS := ss ff
OWN_CHECKS := $(foreach check,scan xprop reports targets spares,$(foreach block,$(BLOCKS),$(check)-$(block))) flat-timing
.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

$(foreach block,$(BLOCKS),scan-$(block)): scan-%: $(OWN_OUT)/%/scan/passed
$(foreach block,$(BLOCKS),xprop-$(block)): xprop-%: $(OWN_OUT)/%/xprop/passed

# timing and transitions, one session a mode and corner, and the clock layers
$(foreach block,$(BLOCKS),reports-$(block)): reports-%: $(KIT)/kit.sha256
	@test -n "$(call own_layout,$*)" || { echo "reports: no layout of $*"; exit 1; }
	@mkdir -p $(OWN_OUT)/$*/reports
	@failed=0; \
	for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	        FLOW_BLOCK=$* FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	            REPORT_LAYOUT=$(call own_layout,$*) REPORT_FILE=$(OWN_OUT)/$*/reports/timing_$${mode}_$$corner.txt \
	            openroad -exit -no_init flow/report_timing.tcl > $(OWN_OUT)/$*/reports/timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	        tail -n 1 $(OWN_OUT)/$*/reports/timing_$${mode}_$$corner.log; \
	    done; \
	done; \
	FLOW_BLOCK=$* FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) REPORT_LAYOUT=$(call own_layout,$*) REPORT_FILE=$(OWN_OUT)/$*/reports/clock_layers.txt \
	    openroad -exit -no_init flow/report_clock_layers.tcl > $(OWN_OUT)/$*/reports/clock_layers.log 2>&1 || failed=1; \
	tail -n 1 $(OWN_OUT)/$*/reports/clock_layers.log; \
	exit $$failed

# instance counts, threshold mix, utilization and channels
$(foreach block,$(BLOCKS),targets-$(block)): targets-%: $(KIT)/kit.sha256
	@test -n "$(call own_layout,$*)" || { echo "targets: no layout of $*"; exit 1; }
	@mkdir -p $(OWN_OUT)/$*/reports
	FLOW_BLOCK=$* FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) TARGET_LAYOUT=$(call own_layout,$*) \
	    openroad -exit -no_init flow/check_targets.tcl 2>&1 | tee $(OWN_OUT)/$*/reports/targets.log | grep -E '^(PASS|FAIL|NOTE|targets)'

# spare clusters: completeness, reach from the logic and share of the cell area
spare_reach = $(shell sed -n 's/^set target(spare_reach) *//p' flow/$(1)/targets.tcl)

$(foreach block,$(BLOCKS),spares-$(block)): spares-%: $(KIT)/kit.sha256
	@test -n "$(call own_layout,$*)" || { echo "spares: no layout of $*"; exit 1; }
	@mkdir -p $(OWN_OUT)/$*/reports
	$(PYTHON) flow/report_spares.py --def $(call own_layout,$*) --mix flow/$*/spares.mix \
	    $(foreach file,$(wildcard $(KIT)/lef/*.lef),--lef $(file)) --reach-max $(call spare_reach,$*) \
	    --area-min-percent 1 --area-max-percent 2 2>&1 | tee $(OWN_OUT)/$*/reports/spares.txt

# hold buffers of the final layout by endpoint kind and by the stage that added them
.PHONY: $(foreach block,$(BLOCKS),hold-buffers-$(block))
$(foreach block,$(BLOCKS),hold-buffers-$(block)): hold-buffers-%: $(KIT)/kit.sha256 build/%/final/final.odb
	@mkdir -p $(OWN_OUT)/$*/reports
	FLOW_BLOCK=$* FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) REPORT_LAYOUT=build/$*/final/final.def REPORT_MODE=func REPORT_CORNER=ff \
	    REPORT_FILE=$(OWN_OUT)/$*/reports/hold_buffers.txt HOLD_STAGES="$(foreach stage,cts route eco final,$(stage) build/$*/$(stage)/$(stage).v)" \
	    openroad -exit -no_init flow/report_hold_buffers.tcl > $(OWN_OUT)/$*/reports/hold_buffers.log 2>&1
	@tail -n 1 $(OWN_OUT)/$*/reports/hold_buffers.log

# the top with the partition's netlist in each instance, one session a mode and
# corner, on the parasitics that each final stage extracted
flat_spef = $(or $(FLAT_$(1)_SPEF),$(if $(and $(wildcard build/mte_top/final/final.v),$(wildcard build/mte_channel/final/final.v)),build/$(2)/final/final.spef))

flat-timing: $(KIT)/kit.sha256 $(call flat_spef,TOP,mte_top) $(call flat_spef,CHANNEL,mte_channel)
	@mkdir -p $(OWN_OUT)/mte_top/flat_timing
	@failed=0; \
	for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	        reference=; \
	        if [ -n "$(call flat_spef,TOP,mte_top)" ]; then \
	            FLAT_MODE=$$mode FLAT_CORNER=$$corner FLOW_KIT=$(KIT) \
	                FLAT_TOP_NETLIST=$(or $(NETLIST_mte_top),build/mte_top/final/final.v) FLAT_TOP_SPEF=$(call flat_spef,TOP,mte_top) \
	                FLAT_PARTITION_VIEW=build/mte_channel/views/mte_channel_$$corner.lib \
	                timeout 1800 sta -exit flow/port_reference.tcl > $(OWN_OUT)/mte_top/flat_timing/reference_$${mode}_$$corner.log 2>&1 || failed=1; \
	            reference=$$(sed -n 's/^port reference: \([a-z_]*\) \(.*\)$$/\1 \2/p' $(OWN_OUT)/mte_top/flat_timing/reference_$${mode}_$$corner.log | tr '\n' ' '); \
	        fi; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLOW_KIT=$(KIT) FLAT_REFERENCE="$$reference" \
	            FLAT_TOP_NETLIST=$(NETLIST_mte_top) FLAT_CHANNEL_NETLIST=$(NETLIST_mte_channel) \
	            FLAT_TOP_SPEF=$(call flat_spef,TOP,mte_top) FLAT_CHANNEL_SPEF=$(call flat_spef,CHANNEL,mte_channel) \
	            timeout 3600 sta -exit flow/flat_timing.tcl > $(OWN_OUT)/mte_top/flat_timing/$${mode}_$$corner.log 2>&1 || failed=1; \
	        grep -E '^flat timing|Error' $(OWN_OUT)/mte_top/flat_timing/$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$failed

# the top's sources: the frozen ones with the patches of eco/
include eco/patched.mk

# both levels from a clean checkout to GDS, the whole sign-off of each, then
# the project's own checks on what ships and the proof of the partition's
# final netlist against its RTL; every step runs, and any failure fails the
# target
.PHONY: signoff handoff
# The own checks, the proof and the hold-buffer reports only read the layouts,
# so they run beside the top's sign-off, on OWN_THREADS threads
OWN_THREADS ?= 4
signoff:
	@failed=0; \
	$(MAKE) gds-mte_channel views-mte_channel gds-mte_top views-mte_top || failed=1; \
	$(MAKE) signoff-mte_channel || failed=1; \
	( own=0; \
	  $(MAKE) -k own-checks xprop-netlist-mte_top THREADS=$(OWN_THREADS) || own=1; \
	  $(MAKE) equiv-mte_channel EQUIV_NETLIST=build/mte_channel/final/final.v THREADS=$(OWN_THREADS) || own=1; \
	  $(MAKE) -k hold-buffers-mte_channel hold-buffers-mte_top THREADS=$(OWN_THREADS) || own=1; \
	  exit $$own ) > build/own-checks.log 2>&1 & own_checks=$$!; \
	$(MAKE) signoff-mte_top || failed=1; \
	wait $$own_checks || failed=1; \
	cat build/own-checks.log; \
	exit $$failed

# hand-off of both levels from the layouts and views that the rules above
# made: databases, netlists, GDS, views, acceptance reports and read-back checks
include flow/handoff.mk

clean:
	rm -rf $(KIT) $(STAMPS) $(foreach block,$(BLOCKS),build/$(block))

FORCE:

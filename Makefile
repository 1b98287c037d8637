SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BLOCKS := mte_channel mte_top
LAYOUT_STAGES := floorplan place cts route final
THREADS ?= 4
PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT := build/kit
STAMPS := build/stamps

rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# a stamp is rewritten only when the hash of its inputs changes, so that
# later steps follow content, not dates
define update_stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all kit ci clean pictures FORCE
all: $(foreach block,$(BLOCKS),place-$(block))

# checks of every landing: sources, constraints, and the partition through placement
ci: kit
	$(foreach block,$(BLOCKS),signoff run signoff/$(block).toml --only lock,design,bench --out build/signoff/$(block).ci &&) true
	$(MAKE) place-mte_channel check-mte_channel
	$(MAKE) equiv-mte_channel EQUIV_NETLIST=build/mte_channel/place/place.v
	$(MAKE) early-mte_channel early-mte_top

# kit
kit: $(KIT)/kit.sha256

$(STAMPS)/kit: flow/kit/make_kit.py FORCE
	$(call update_stamp,$@,$(filter-out FORCE,$^))

$(KIT)/kit.sha256: $(STAMPS)/kit
	$(PYTHON) flow/kit/make_kit.py --out $(KIT)

include tools/tools.mk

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
	signoff run signoff/$(1).toml -j $(THREADS)

check-$(1): build/$(1)/place/place.odb
	FLOW_BLOCK=$(1) FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) openroad -exit -no_init flow/check_floorplan.tcl
endef

# sign-off before routing takes the latest placed layout, else the netlist
latest_layout = $(lastword build/$(1)/synth/synth.v $(wildcard build/$(1)/floorplan/floorplan.def build/$(1)/place/place.def))

$(foreach block,$(BLOCKS),$(eval $(call block_targets,$(block))))

# equivalence
.PHONY: equiv-mte_channel views-mte_channel
equiv-mte_channel: $(EQUIV_DIR)/passed
views-mte_channel: $(CHANNEL_VIEWS)

# pictures
PICTURES := $(foreach block,$(BLOCKS),$(foreach stage,$(LAYOUT_STAGES),$(wildcard build/$(block)/$(stage)/$(stage).def)))

pictures: $(patsubst %.def,%.png,$(PICTURES))

build/%.png: build/%.def flow/picture.tcl $(KIT)/kit.sha256
	QT_QPA_PLATFORM=offscreen FLOW_KIT=$(KIT) PICTURE_DEF=$< PICTURE_OUT=$@ \
	    openroad -exit -no_init flow/picture.tcl > $@.log 2>&1

clean:
	rm -rf $(KIT) $(STAMPS) $(foreach block,$(BLOCKS),build/$(block))

FORCE:

# hand-off of both levels from their final layouts and views. The sources are
# named by absolute path, so that no rule of the layout flow is asked to remake
# them: the hand-off takes the layouts as signed off and never rebuilds a stage.
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff tt
LAYOUT_DIR = $(CURDIR)/build/$(1)/final
VIEWS_DIR = $(CURDIR)/build/$(1)/views

# the views of a level may read at most this much more slack than its layout
# (ps), or this much less, as derived in doc/integration.rst
VIEW_OPTIMISM := 5
VIEW_PESSIMISM := 15

define copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

.PHONY: handoff handoff-excerpts $(foreach block,$(BLOCKS),handoff-$(block))

define handoff_rules
HANDOFF_$(1) := $(HANDOFF)/$(1)
HANDOFF_FILES_$(1) := $(foreach suffix,.odb .def .v .gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc),$(HANDOFF)/$(1)/$(1)$(suffix))

# database, netlist, GDS, timing views and parasitics
$(call copy_rule,$(HANDOFF)/$(1)/$(1).odb,$(call LAYOUT_DIR,$(1))/final.odb)
$(call copy_rule,$(HANDOFF)/$(1)/$(1).def,$(call LAYOUT_DIR,$(1))/final.def)
$(call copy_rule,$(HANDOFF)/$(1)/$(1).v,$(call LAYOUT_DIR,$(1))/final.v)
$(call copy_rule,$(HANDOFF)/$(1)/$(1).gds,$(call LAYOUT_DIR,$(1))/final.gds)

# the abstract obstructs the whole bounding rectangle, which at the top would
# take the notch from the chip, so its obstructions are cut to the die polygon
$(HANDOFF)/$(1)/$(1).lef: $(call VIEWS_DIR,$(1))/$(1).lef $(call LAYOUT_DIR,$(1))/final.def flow/handoff_lef.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/handoff_lef.py --lef $$< --def $(call LAYOUT_DIR,$(1))/final.def --out $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call copy_rule,$(HANDOFF)/$(1)/$(1)_$(corner).lib,$(call VIEWS_DIR,$(1))/$(1)_$(corner).lib)
$(call copy_rule,$(HANDOFF)/$(1)/$(1)_$(corner).spef,$(call VIEWS_DIR,$(1))/$(1)_$(corner).spef)
)

# acceptance timing, one session a mode and corner on the extracted final
# layout; a session that finds a violation keeps its report, and the summary
# judges it
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/reports/timing_$(mode)_$(corner).txt: $(call LAYOUT_DIR,$(1))/final.def $(call LAYOUT_DIR,$(1))/final.spef flow/report_timing.tcl constraints/$(1).$(mode).sdc $(KIT)/kit.sha256
	@mkdir -p $$(@D)
	FLOW_BLOCK=$(1) FLOW_ROOT=$$(CURDIR) FLOW_KIT=$$(KIT) REPORT_MODE=$(mode) REPORT_CORNER=$(corner) \
	    REPORT_LAYOUT=$(call LAYOUT_DIR,$(1))/final.def REPORT_FILE=$$@ REPORT_PORTS=$$(@:.txt=.ports) \
	    $(if $(filter ss,$(corner)),REPORT_SDC=$(HANDOFF)/$(1)/$(1).$(mode).sdc) \
	    openroad -exit -no_init flow/report_timing.tcl > $$(@:.txt=.log) 2>&1 || test -s $$@
	@tail -n 1 $$(@:.txt=.log)
))

# the constraints of each mode, resolved by the SS session
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc): $(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/reports/timing_%_ss.txt
	@test -s $$@

$(HANDOFF)/$(1)/timing.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/reports/timing_$(mode)_$(corner).txt)) flow/handoff_reports.py
	$$(PYTHON) flow/handoff_reports.py timing --block $(1) --reports $(HANDOFF)/$(1)/reports --out $$@

# clock nets above the leaf buffers, with the layers that each one uses
$(HANDOFF)/$(1)/clock_layers.txt: $(call LAYOUT_DIR,$(1))/final.def flow/report_clock_layers.tcl flow/$(1)/targets.tcl flow/handoff_reports.py $(KIT)/kit.sha256
	@mkdir -p $$(@D)
	status=0; \
	FLOW_BLOCK=$(1) FLOW_ROOT=$$(CURDIR) FLOW_KIT=$$(KIT) REPORT_LAYOUT=$(call LAYOUT_DIR,$(1))/final.def REPORT_FILE=$$@ \
	    openroad -exit -no_init flow/report_clock_layers.tcl > $$(@:.txt=.log) 2>&1 || status=$$$$?; \
	touch $$@; \
	$$(PYTHON) flow/handoff_reports.py clock-layers --block $(1) --report $$@ --status $$$$status

handoff-$(1): $$(HANDOFF_FILES_$(1)) $(HANDOFF)/$(1)/timing.txt $(HANDOFF)/$(1)/clock_layers.txt
endef

$(foreach block,$(BLOCKS),$(eval $(call handoff_rules,$(block))))

# read-back of the views: the partition's abstract and Liberty view with the
# top's netlist, one session a corner
HANDOFF_CHECKS := $(HANDOFF)/mte_top/checks

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/level_$(corner).txt): $(HANDOFF_CHECKS)/level_%.txt: \
    $(HANDOFF)/mte_channel/mte_channel.lef $(HANDOFF)/mte_channel/mte_channel_%.lib $(HANDOFF)/mte_top/mte_top.v flow/handoff_level_check.tcl
	@mkdir -p $(@D)
	FLOW_ROOT=$(CURDIR) FLOW_KIT=$(KIT) LEVEL_CORNER=$* LEVEL_PARTITION=mte_channel LEVEL_REPORT=$@ \
	    LEVEL_LEF=$(HANDOFF)/mte_channel/mte_channel.lef LEVEL_LIB=$(HANDOFF)/mte_channel/mte_channel_$*.lib LEVEL_NETLIST=$(HANDOFF)/mte_top/mte_top.v \
	    openroad -exit -no_init flow/handoff_level_check.tcl > $(@:.txt=.log) 2>&1 || test -s $@
	@tail -n 1 $(@:.txt=.log)

# and each level's own abstract, Liberty view and constraints, whose port
# slacks are held to those of its acceptance sessions
define view_check_rule
$(HANDOFF)/$(1)/checks/view_$(2)_$(3).txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(3).lib $(HANDOFF)/$(1)/$(1).$(2).sdc \
    $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/reports/timing_$(2)_$(3).txt flow/handoff_view_check.tcl
	@mkdir -p $$(@D)
	FLOW_ROOT=$$(CURDIR) FLOW_BLOCK=$(1) FLOW_KIT=$$(KIT) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_OUT=$$(@D) \
	    VIEW_OPTIMISM=$$(VIEW_OPTIMISM) VIEW_PESSIMISM=$$(VIEW_PESSIMISM) \
	    VIEW_LEF=$(HANDOFF)/$(1)/$(1).lef VIEW_LIB=$(HANDOFF)/$(1)/$(1)_$(3).lib VIEW_SDC=$(HANDOFF)/$(1)/$(1).$(2).sdc \
	    VIEW_NETLIST=$(HANDOFF)/$(1)/$(1).v VIEW_PORTS=$(HANDOFF)/$(1)/reports/timing_$(2)_$(3).ports \
	    openroad -exit -no_init flow/handoff_view_check.tcl > $$(@:.txt=.log) 2>&1 || test -s $$@
	@tail -n 1 $$(@:.txt=.log)
endef
VIEW_CHECKS := $(foreach block,$(BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(block)/checks/view_$(mode)_$(corner).txt)))
$(foreach block,$(BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_check_rule,$(block),$(mode),$(corner))))))

HANDOFF_CHECK_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/level_$(corner).txt) $(VIEW_CHECKS)

# short excerpts of every report, to be committed with the run that made them
handoff-excerpts: $(foreach block,$(BLOCKS),handoff-$(block)) $(HANDOFF_CHECK_REPORTS)
	$(PYTHON) flow/handoff_reports.py excerpt --handoff $(HANDOFF) --out $(HANDOFF)/excerpts $(BLOCKS)

# every report ends in its verdict, and any but PASS fails the hand-off
handoff: handoff-excerpts
	@failed=0; \
	for report in $(foreach block,$(BLOCKS),$(HANDOFF)/$(block)/timing.txt $(HANDOFF)/$(block)/clock_layers.txt) $(HANDOFF_CHECK_REPORTS); do \
	    verdict=$$(tail -n 1 $$report); \
	    echo "$$report: $$verdict"; \
	    case "$$verdict" in PASS*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

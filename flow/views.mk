# hand-off views of one revision, from its routed database
# make views builds the base revision, make views REVISION=eco (or make views-eco) the ECO
REVISION ?= base
BASE_DATABASE ?= $(CURDIR)/build/pim/repaired/results/ihp-sg13g2/pim/base
ECO_DATABASE ?= $(CURDIR)/build/pim/eco/results/ihp-sg13g2/pim/base

# constraints by revision
# the ECO raises the ODTU budgets, so its functional constraints must come from the ECO.
# Shift mode is the same in both revisions unless the ECO has its own.
BASE_FUNC_SDC ?= $(CURDIR)/constraints/func.sdc
BASE_SHIFT_SDC ?= $(CURDIR)/constraints/shift.sdc
ECO_FUNC_SDC ?= $(CURDIR)/eco/func.sdc
ECO_SHIFT_SDC ?= $(or $(wildcard $(CURDIR)/eco/shift.sdc),$(BASE_SHIFT_SDC))

ifeq ($(REVISION),base)
DATABASE := $(BASE_DATABASE)
FUNC_SDC := $(BASE_FUNC_SDC)
SHIFT_SDC := $(BASE_SHIFT_SDC)
else ifeq ($(REVISION),eco)
DATABASE := $(ECO_DATABASE)
FUNC_SDC := $(ECO_FUNC_SDC)
SHIFT_SDC := $(ECO_SHIFT_SDC)
else
$(error REVISION is $(REVISION), expected base or eco)
endif

VIEWS := build/views/$(REVISION)
VIEWS_LOGS := $(VIEWS)/logs

# corner libraries
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAM := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
LIBERTY_slow := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
LIBERTY_typ := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
LIBERTY_fast := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib
VIEWS_CORNERS := slow typ fast

# parasitics
# the kit has one OpenRCX rule set, so one extraction serves all three corners. With
# SPEF_SOURCE=signoff the corner files of a sign-off run on this same database are taken
# instead, at the RC corners that sign-off times.
SPEF_SOURCE ?= extract
SIGNOFF_PARASITICS ?= $(CURDIR)/build/signoff/parasitics
SIGNOFF_SPEF_slow := slow_1p08V_125C.spef
SIGNOFF_SPEF_typ := typ_1p20V_25C.spef
SIGNOFF_SPEF_fast := fast_1p32V_m40C.spef
RCX_RULES_FILE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TECH_LEF ?= $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef

VIEW_FILES := $(VIEWS)/pim.gds $(VIEWS)/pim.v $(VIEWS)/pim_power.v $(VIEWS)/pim.lef $(VIEWS)/pim.pins \
  $(VIEWS)/func.sdc $(VIEWS)/shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/pim_$(corner).spef $(VIEWS)/pim_$(corner).lib)

.PHONY: views views-eco views-check views-clean views-settings

views: $(VIEW_FILES)
	python3 $(CURDIR)/tests/views_check/check.py $(VIEWS)

views-eco:
	$(MAKE) --no-print-directory views REVISION=eco

views-check:
	python3 $(CURDIR)/tests/views_check/check.py $(VIEWS)

views-clean:
	rm -rf $(VIEWS)

# settings of the last build
# a view is built again whenever a setting changes, even to an older file
VIEWS_SETTINGS := $(VIEWS_LOGS)/settings
VIEWS_SETTING_LINE := $(DATABASE) $(FUNC_SDC) $(SHIFT_SDC) $(SPEF_SOURCE) $(SIGNOFF_PARASITICS) $(RCX_RULES_FILE) $(TECH_LEF)
$(VIEWS_SETTINGS): views-settings
	mkdir -p $(VIEWS_LOGS)
	echo "$(VIEWS_SETTING_LINE)" | cmp -s - $@ || echo "$(VIEWS_SETTING_LINE)" > $@

# a missing database or constraint file stops the build
$(DATABASE)/6_final.%:
	@echo "views: $@ is missing; build the $(REVISION) revision's routed database first, or set BASE_DATABASE or ECO_DATABASE" >&2
	@exit 1

$(FUNC_SDC) $(SHIFT_SDC):
	@echo "views: $@ is missing; point BASE_FUNC_SDC, BASE_SHIFT_SDC, ECO_FUNC_SDC or ECO_SHIFT_SDC at the revision's constraints" >&2
	@exit 1

$(VIEWS)/pim.gds: $(DATABASE)/6_final.gds $(VIEWS_SETTINGS)
	cp $< $@

$(VIEWS)/pim.v: $(DATABASE)/6_final.v $(VIEWS_SETTINGS)
	cp $< $@

$(VIEWS)/func.sdc: $(FUNC_SDC) $(VIEWS_SETTINGS)
	cp $< $@

$(VIEWS)/shift.sdc: $(SHIFT_SDC) $(VIEWS_SETTINGS)
	cp $< $@

# lef, pin order and the netlist with supplies come from one session
$(VIEWS)/pim.lef $(VIEWS)/pim.pins $(VIEWS)/pim_power.v &: $(DATABASE)/6_final.odb $(CURDIR)/flow/views/abstract.tcl $(VIEWS_SETTINGS)
	VIEWS_ODB=$< VIEWS_OUT=$(VIEWS) $(OPENROAD) $(CURDIR)/flow/views/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }

ifeq ($(SPEF_SOURCE),extract)
$(VIEWS)/pim_typ.spef: $(DATABASE)/6_final.odb $(CURDIR)/flow/views/extract.tcl $(VIEWS_SETTINGS)
	VIEWS_ODB=$< VIEWS_SPEF=$@ VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_RCX_RULES=$(RCX_RULES_FILE) \
	  $(OPENROAD) $(CURDIR)/flow/views/extract.tcl > $(VIEWS_LOGS)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }

$(VIEWS)/pim_slow.spef $(VIEWS)/pim_fast.spef: $(VIEWS)/pim_typ.spef
	ln -f $< $@
else ifeq ($(SPEF_SOURCE),signoff)
$(SIGNOFF_PARASITICS)/%.spef:
	@echo "views: $@ is missing; run sign-off's parasitics on this revision, or set SPEF_SOURCE=extract" >&2
	@exit 1

$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS)/pim_$(corner).spef: $(SIGNOFF_PARASITICS)/$(SIGNOFF_SPEF_$(corner))))
$(VIEWS)/pim_%.spef: $(DATABASE)/6_final.odb $(VIEWS_SETTINGS)
	cp $(filter %.spef,$^) $@
else
$(error SPEF_SOURCE is $(SPEF_SOURCE), expected extract or signoff)
endif

# each corner in its own session with only its own libraries
$(VIEWS)/pim_%.lib: $(VIEWS)/pim_%.spef $(DATABASE)/6_final.odb $(FUNC_SDC) $(CURDIR)/flow/views/timing_model.tcl
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(LIBERTY_$*)" VIEWS_ODB=$(DATABASE)/6_final.odb VIEWS_SPEF=$< \
	  VIEWS_SDC=$(FUNC_SDC) VIEWS_OUT=$(VIEWS) \
	  $(OPENROAD) $(CURDIR)/flow/views/timing_model.tcl > $(VIEWS_LOGS)/timing_model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/timing_model_$*.log; exit 1; }

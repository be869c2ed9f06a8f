# ECO revision, a stage on the base revision's routed block. The base stays as make builds
# it; the revision is written as the fill stage of a variant of its own, whose final report
# and GDS the flow then makes as usual
ECO_BASE ?= $(CURDIR)/build/pim/repaired/results/ihp-sg13g2/pim/base/6_final.odb
ECO_SPEF ?= $(CURDIR)/build/signoff/parasitics
ECO := $(CURDIR)/build/pim/eco
ECO_RESULTS := $(ECO)/results/ihp-sg13g2/pim/base
ECO_REPORTS := $(ECO)/reports/ihp-sg13g2/pim/base
eco_base_results = $(abspath $(dir $(ECO_BASE)))
eco_base_home = $(abspath $(eco_base_results)/../../../..)
eco_base_reports = $(eco_base_home)/reports/ihp-sg13g2/pim/base

.PHONY: eco eco-checks eco-skew eco-scan-shift eco-floorplan-check eco-disturbed

eco:
	test -s $(ECO_BASE)
	test -s $(ECO_SPEF)/slow_1p08V_125C.spef -a -s $(ECO_SPEF)/fast_1p32V_m40C.spef
	rm -rf $(ECO)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO)/logs/ihp-sg13g2/pim/base
	cp -a $(eco_base_home)/objects $(ECO)/
	cp $(eco_base_results)/1_2_yosys.v $(eco_base_results)/1_synth.sdc $(ECO_RESULTS)/
	cp $(eco_base_reports)/synth_stat.txt $(ECO_REPORTS)/
	ECO_BASE=$(ECO_BASE) ECO_SPEF=$(ECO_SPEF) PIM_OUT=$(ECO_RESULTS) PIM_REPORTS=$(ECO_REPORTS) \
	  $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	  WORK_HOME=$(ECO) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	  RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(PIN) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	  WORK_HOME=$(ECO) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# the project's own checks on the revision; each runs, and the target fails at the end if
# any of them failed
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-disturbed || status=1; \
	$(MAKE) --no-print-directory eco-skew || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-floorplan-check || status=1; \
	exit $$status

eco-disturbed:
	ECO_BASE=$(ECO_BASE) PIM_ODB=$(ECO_RESULTS)/6_final.odb \
	  $(PIN) openroad -no_init -threads 1 -exit tests/disturbed_cells/disturbed.tcl

eco-skew:
	status=0; \
	for corner in slow fast; do \
	  PIM_ODB=$(ECO_RESULTS)/6_final.odb PIM_SPEF=$(ECO_RESULTS)/6_final.spef PIM_CORNER=$$corner \
	    $(PIN) openroad -no_init -threads 1 -exit tests/clock_skew/skew.tcl || status=1; \
	done; \
	exit $$status

eco-scan-shift:
	$(PIN) tests/scan_shift/run.sh $(ECO_RESULTS)/6_final.odb

eco-floorplan-check:
	PIM_ODB=$(ECO_RESULTS)/6_final.odb PIM_SYNTH_STAT=$(ECO_REPORTS)/synth_stat.txt PIM_REVISION=eco \
	  $(OPENROAD) $(CURDIR)/tests/floorplan_check/check.tcl

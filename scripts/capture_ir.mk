# Static drop of at-speed capture from random scan fill, each level with its
# own current map, and the sum across the levels (flow/scripts/ir_capture.tcl,
# scripts/measure_ir.tcl). Reads the final layouts of flow/flow.mk; writes
# build/capture_ir.

CAPTURE_BUILD   := $(HCE_ROOT)/build/capture_ir
CAPTURE_SCRIPT  := $(HCE_ROOT)/flow/scripts/ir_capture.tcl
CAPTURE_THREADS := 4
CAPTURE_ASAP7   := $(FLOW_HOME)/platforms/asap7
CAPTURE_SUPPLY  := 0.63

# Implementation plan, section Power, item 2, at the 1.1 GHz speed grade:
# 0.64% for the partition, 1.76% for the top (the locked limits'
# ir_drop_pct of each level)
CAPTURE_POLE_GOAL := 0.64
CAPTURE_TOP_GOAL  := 1.76

# Slow-corner views: the cells at each threshold, the memory, the partition
CAPTURE_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(CAPTURE_ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
CAPTURE_POLE_LIBS := $(CAPTURE_CELL_LIBS) $(CAPTURE_ASAP7)/lib/NLDM/fakeram7_128x64.lib
CAPTURE_TOP_LIBS  := $(CAPTURE_CELL_LIBS) $(POLE_ABSTRACT)/hce_pole_slow.lib

CAPTURE_POLE_ENV = CAPTURE_LEVEL=pole CAPTURE_LIBS="$(CAPTURE_POLE_LIBS)" \
  CAPTURE_DB=$(POLE_RESULTS)/6_final.odb CAPTURE_SPEF=$(POLE_RESULTS)/6_final.spef \
  CAPTURE_SDC=$(HCE_ROOT)/constraints/hce_pole_capture.sdc CAPTURE_RC=$(CAPTURE_ASAP7)/setRC.tcl \
  CAPTURE_SUPPLY=$(CAPTURE_SUPPLY) CAPTURE_GOAL_PCT=$(CAPTURE_POLE_GOAL)
# The top's final layout, its parasitics and the folder of its bump feed
# points (NET.vsrc): the flow's; another top layout (an ECO's) may be named
CAPTURE_TOP_DB       ?= $(TOP_RESULTS)/6_final.odb
CAPTURE_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
CAPTURE_TOP_VSRC_DIR ?= $(TOP_RESULTS)
CAPTURE_TOP_ENV = CAPTURE_LEVEL=top CAPTURE_LIBS="$(CAPTURE_TOP_LIBS)" \
  CAPTURE_DB=$(CAPTURE_TOP_DB) CAPTURE_SPEF=$(CAPTURE_TOP_SPEF) \
  CAPTURE_SDC=$(HCE_ROOT)/constraints/hce_top_capture.sdc CAPTURE_RC=$(CAPTURE_ASAP7)/setRC.tcl \
  CAPTURE_SUPPLY=$(CAPTURE_SUPPLY) CAPTURE_GOAL_PCT=$(CAPTURE_TOP_GOAL) \
  CAPTURE_VSRC_DIR=$(CAPTURE_TOP_VSRC_DIR)

# One session: $(call capture_run,LOG,ENVIRONMENT); fails with the session
define capture_run
( env $(2) $(HCE_PNR_EXE) -exit -no_init -threads $(CAPTURE_THREADS) $(CAPTURE_SCRIPT); echo $$? > $(1).rc ) 2>&1 | tee $(1); \
exit $$(cat $(1).rc)
endef

# Functional drop for the sum when sign-off's ir folders are missing: the
# flow's ir_drop.tcl on the final layouts (10% activity; the top's
# partitions draw no current in it, their view having no power)
CAPTURE_FUNC_ENV = SLOW_LIB_FILES="$(1)" PLATFORM_DIR=$(CAPTURE_ASAP7) HCE_IR_SUPPLY=$(CAPTURE_SUPPLY)
CAPTURE_SIGNOFF_POLE_IR := $(HCE_ROOT)/build/signoff/hce_pole/ir
CAPTURE_SIGNOFF_TOP_IR  := $(HCE_ROOT)/build/signoff/hce_top/ir

.PHONY: capture-ir capture-ir-pole capture-ir-pole-view capture-ir-top capture-ir-func capture-ir-bad

capture-ir-pole:
	@echo "capture-ir-pole: random-fill capture drop of the partition"
	mkdir -p $(CAPTURE_BUILD)/pole
	$(call capture_run,$(CAPTURE_BUILD)/pole.log,$(CAPTURE_POLE_ENV) CAPTURE_DIR=$(CAPTURE_BUILD)/pole)

# Sensitivity: the memories at their view's figure in place of the plan's
capture-ir-pole-view:
	@echo "capture-ir-pole-view: partition with the memories at their view's power"
	mkdir -p $(CAPTURE_BUILD)/pole_view
	$(call capture_run,$(CAPTURE_BUILD)/pole_view.log,$(CAPTURE_POLE_ENV) CAPTURE_DIR=$(CAPTURE_BUILD)/pole_view \
	  CAPTURE_MEMORY_VIEW=1)

# Needs the partition run's tile map
capture-ir-top:
	@echo "capture-ir-top: random-fill capture drop of the top"
	mkdir -p $(CAPTURE_BUILD)/top
	$(call capture_run,$(CAPTURE_BUILD)/top.log,$(CAPTURE_TOP_ENV) CAPTURE_DIR=$(CAPTURE_BUILD)/top \
	  CAPTURE_POLE_TILES=$(CAPTURE_BUILD)/pole/tiles.csv)

capture-ir-func:
	@echo "capture-ir-func: functional drop of the final layouts, the flow's ir_drop.tcl"
	mkdir -p $(CAPTURE_BUILD)/func/pole $(CAPTURE_BUILD)/func/top
	$(call hce_pnr_capture_func,$(CAPTURE_BUILD)/func/pole.log,$(call CAPTURE_FUNC_ENV,$(CAPTURE_POLE_LIBS)) \
	  HCE_IR_DB=$(POLE_RESULTS)/6_final.odb HCE_IR_SDC=$(HCE_ROOT)/constraints/hce_pole_func.sdc \
	  HCE_IR_DIR=$(CAPTURE_BUILD)/func/pole)
	$(call hce_pnr_capture_func,$(CAPTURE_BUILD)/func/top.log,$(call CAPTURE_FUNC_ENV,$(CAPTURE_TOP_LIBS)) \
	  HCE_IR_DB=$(TOP_RESULTS)/6_final.odb HCE_IR_SDC=$(HCE_ROOT)/constraints/hce_top_func.sdc \
	  HCE_IR_DIR=$(CAPTURE_BUILD)/func/top HCE_IR_VSRC_DIR=$(TOP_RESULTS))
	for net in VDD VSS; do \
	  test -s $(CAPTURE_BUILD)/func/pole/ir_$$net.csv && test -s $(CAPTURE_BUILD)/func/top/ir_$$net.csv || exit 1; \
	done

# One functional session: $(call hce_pnr_capture_func,LOG,ENVIRONMENT)
define hce_pnr_capture_func
( env $(2) $(HCE_PNR_EXE) -exit -no_init -threads $(CAPTURE_THREADS) $(HCE_ROOT)/flow/scripts/ir_drop.tcl; echo $$? > $(1).rc ) 2>&1 | tee $(1); \
exit $$(cat $(1).rc)
endef

# Both levels, then the sum at each instance. The functional part reads
# sign-off's ir folders only: where one is missing, that part fails. The
# flow's own functional drop (capture-ir-func) gives the top's partitions
# no current and stands in for nothing.
capture-ir:
	status=0; \
	$(MAKE) --no-print-directory capture-ir-pole || status=1; \
	$(MAKE) --no-print-directory capture-ir-top || status=1; \
	$(MAKE) --no-print-directory measure-ir \
	  MEASURE_POLE_IR=$(CAPTURE_SIGNOFF_POLE_IR) MEASURE_TOP_IR=$(CAPTURE_SIGNOFF_TOP_IR) \
	  MEASURE_POLE_CAPTURE_IR=$(CAPTURE_BUILD)/pole MEASURE_TOP_CAPTURE_IR=$(CAPTURE_BUILD)/top \
	  > $(CAPTURE_BUILD)/measure_ir.log 2>&1 || status=1; \
	cat $(CAPTURE_BUILD)/measure_ir.log; \
	exit $$status

# Bad inputs, each of which must fail, and for its own reason:
# 1. the partition fed at one 6 um square in its corner in place of its M6
#    pins (feed points removed), so the drop exceeds the 0.64% goal;
# 2. the top without the partition's tile map (a missing file).
CAPTURE_BAD := $(CAPTURE_BUILD)/bad

capture-ir-bad:
	mkdir -p $(CAPTURE_BAD)/vsrc $(CAPTURE_BAD)/pole $(CAPTURE_BAD)/top
	@echo "capture-ir-bad: partition fed at one corner square"
	echo "5.0, 10.0, 6.0, $(CAPTURE_SUPPLY)" > $(CAPTURE_BAD)/vsrc/VDD.vsrc
	echo "5.0, 10.0, 6.0, 0.0" > $(CAPTURE_BAD)/vsrc/VSS.vsrc
	! ( $(call capture_run,$(CAPTURE_BAD)/pole.log,$(CAPTURE_POLE_ENV) CAPTURE_DIR=$(CAPTURE_BAD)/pole \
	  CAPTURE_VSRC_DIR=$(CAPTURE_BAD)/vsrc) )
	grep -q "FAIL pole/VDD drop" $(CAPTURE_BAD)/pole.log
	@echo "capture-ir-bad: top without the partition's tile map"
	rm -f $(CAPTURE_BAD)/no_tiles.csv
	! ( $(call capture_run,$(CAPTURE_BAD)/top.log,$(CAPTURE_TOP_ENV) CAPTURE_DIR=$(CAPTURE_BAD)/top \
	  CAPTURE_POLE_TILES=$(CAPTURE_BAD)/no_tiles.csv) )
	grep -q "FAIL run: could not run: cannot read $(CAPTURE_BAD)/no_tiles.csv" $(CAPTURE_BAD)/top.log
	@echo "capture-ir-bad: every bad input failed as it must"

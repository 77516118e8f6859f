# Project measurements of the targets that sign-off leaves out

MEASURE_BUILD  := $(HCE_ROOT)/build/measure
MEASURE_OR     = openroad -exit -no_init -no_splash -threads 4
MEASURE_ASAP7  := $(FLOW_HOME)/platforms/asap7
MEASURE_LEFS   := $(MEASURE_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(MEASURE_ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(MEASURE_ASAP7)/lef/fakeram7_128x64.lef
MEASURE_LIBS   := $(foreach vt,LVT RVT SLVT,$(wildcard $(MEASURE_ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(MEASURE_ASAP7)/lib/NLDM/fakeram7_128x64.lib

# Layouts: the routed ones where the flow has written them, else the placed
MEASURE_POLE_DEF ?= $(firstword $(wildcard $(HCE_ROOT)/build/pole/hce_pole_final.def) $(HCE_ROOT)/build/pole/hce_pole_place.def)
MEASURE_TOP_DEF  ?= $(firstword $(wildcard $(HCE_ROOT)/build/top/hce_top_final.def) $(HCE_ROOT)/build/top/hce_top_place.def)
MEASURE_POLE_LEF ?= $(HCE_ROOT)/build/pole/abstract/hce_pole.lef
MEASURE_POLE_LIB ?= $(HCE_ROOT)/build/pole/abstract/hce_pole_slow.lib
MEASURE_POLE_SPEF ?= $(if $(findstring final,$(MEASURE_POLE_DEF)),$(POLE_RESULTS)/6_final.spef)
MEASURE_TOP_SPEF  ?= $(if $(findstring final,$(MEASURE_TOP_DEF)),$(TOP_RESULTS)/6_final.spef)

# Static drop inputs: each level's voltage files, sign-off's ir folder or the flow's
# Sign-off's static drop runs at its power corner (typical, 0.70 V); the
# capture analysis at the slow corner (0.63 V)
MEASURE_SUPPLY         ?= 0.70
MEASURE_CAPTURE_SUPPLY ?= 0.63
MEASURE_POLE_IR       ?= $(HCE_ROOT)/build/signoff/hce_pole/ir
MEASURE_TOP_IR        ?= $(HCE_ROOT)/build/signoff/hce_top/ir

MEASURE_POLE_ENV = MEASURE_LEVEL=pole MEASURE_DEF=$(MEASURE_POLE_DEF) MEASURE_LEFS="$(MEASURE_LEFS)"
MEASURE_TOP_ENV  = MEASURE_LEVEL=top MEASURE_DEF=$(MEASURE_TOP_DEF) MEASURE_LEFS="$(MEASURE_LEFS) $(MEASURE_POLE_LEF)"

.PHONY: measure measure-cells measure-chains measure-clock measure-ir measure-bad

measure: measure-cells measure-chains measure-clock measure-ir

# Threshold flavour and hold buffer shares, each level
measure-cells:
	$(MEASURE_POLE_ENV) $(MEASURE_OR) $(HCE_ROOT)/scripts/measure_cells.tcl
	$(MEASURE_TOP_ENV) $(MEASURE_OR) $(HCE_ROOT)/scripts/measure_cells.tcl

# Top chains against the partition's
measure-chains:
	$(MEASURE_POLE_ENV) MEASURE_CHAINS=$(MEASURE_BUILD)/pole/chains.txt $(MEASURE_OR) $(HCE_ROOT)/scripts/measure_chains.tcl
	$(MEASURE_TOP_ENV) MEASURE_CHAINS=$(MEASURE_BUILD)/pole/chains.txt $(MEASURE_OR) $(HCE_ROOT)/scripts/measure_chains.tcl

# Clock insertion delay and skew; the partitions seen flat from the top.
# The top runs even when the partition fails, since a placed layout has no tree.
measure-clock:
	$(MEASURE_POLE_ENV) MEASURE_LIBS="$(MEASURE_LIBS)" MEASURE_SDC=$(HCE_ROOT)/constraints/hce_pole_func.sdc \
	  MEASURE_RC=$(MEASURE_ASAP7)/setRC.tcl MEASURE_SPEF=$(MEASURE_POLE_SPEF) \
	  MEASURE_CLOCK_FILE=$(MEASURE_BUILD)/pole/clock.txt $(MEASURE_OR) $(HCE_ROOT)/scripts/measure_clock.tcl; \
	status=$$?; \
	$(MEASURE_TOP_ENV) MEASURE_LIBS="$(MEASURE_LIBS) $(MEASURE_POLE_LIB)" MEASURE_SDC=$(HCE_ROOT)/constraints/hce_top_func.sdc \
	  MEASURE_RC=$(MEASURE_ASAP7)/setRC.tcl MEASURE_SPEF=$(MEASURE_TOP_SPEF) \
	  MEASURE_CLOCK_FILE=$(MEASURE_BUILD)/pole/clock.txt $(MEASURE_OR) $(HCE_ROOT)/scripts/measure_clock.tcl || status=1; \
	exit $$status

# Static drop of both levels added at each instance
measure-ir:
	MEASURE_SUPPLY=$(MEASURE_SUPPLY) MEASURE_CAPTURE_SUPPLY=$(MEASURE_CAPTURE_SUPPLY) \
	  MEASURE_POLE_IR=$(MEASURE_POLE_IR) MEASURE_TOP_IR=$(MEASURE_TOP_IR) \
	  $(if $(MEASURE_POLE_CAPTURE_IR),MEASURE_POLE_CAPTURE_IR=$(MEASURE_POLE_CAPTURE_IR)) \
	  $(if $(MEASURE_TOP_CAPTURE_IR),MEASURE_TOP_CAPTURE_IR=$(MEASURE_TOP_CAPTURE_IR)) \
	  tclsh $(HCE_ROOT)/scripts/measure_ir.tcl

# Each measurement on a bad input must fail
measure-bad:
	mkdir -p $(MEASURE_BUILD)/bad
	@echo "measure-bad: partition with SLVT masters and synthesized gates named as hold buffers"
	awk '/^COMPONENTS/{c=1} /^END COMPONENTS/{c=0} {if (c && $$1=="-") sub(/_ASAP7_75t_R /,"_ASAP7_75t_SL "); print}' \
	  $(MEASURE_POLE_DEF) | sed 's/\b_\([0-9][0-9]*\)_\b/hold\1/g' > $(MEASURE_BUILD)/bad/pole_cells.def
	! MEASURE_LEVEL=pole MEASURE_DEF=$(MEASURE_BUILD)/bad/pole_cells.def MEASURE_LEFS="$(MEASURE_LEFS)" \
	  $(MEASURE_OR) $(HCE_ROOT)/scripts/measure_cells.tcl
	@echo "measure-bad: top chains against partition chains of 600 flops"
	for k in 0 1 2 3 4 5 6 7; do echo "$$k 600"; done > $(MEASURE_BUILD)/bad/chains.txt
	! $(MEASURE_TOP_ENV) MEASURE_CHAINS=$(MEASURE_BUILD)/bad/chains.txt $(MEASURE_OR) $(HCE_ROOT)/scripts/measure_chains.tcl
	@echo "measure-bad: static drop with no capture analysis"
	! MEASURE_SUPPLY=$(MEASURE_SUPPLY) MEASURE_POLE_IR=$(MEASURE_POLE_IR) MEASURE_TOP_IR=$(MEASURE_TOP_IR) \
	  tclsh $(HCE_ROOT)/scripts/measure_ir.tcl
	@echo "measure-bad: every measurement failed as it must"

# Cell growth by kind, each level, from the stage databases that the flow
# carries on (3_6_place_repair_timing is a side branch for placed reports).
# The router lists each database, one session at a time; tclsh counts.
MEASURE_PNR           = $(HCE_PNR_EXE) -exit -no_init -threads 4
MEASURE_GROWTH_STAGES := 1_synth 2_floorplan 3_place 4_cts 5_1_grt 6_final

.PHONY: measure-growth
measure-growth:
	status=0; \
	for entry in pole:$(POLE_RESULTS):$(POLE_NETLIST) top:$(TOP_RESULTS):$(TOP_NETLIST); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; results=$${rest%%:*}; netlist=$${rest#*:}; \
	  dir=$(MEASURE_BUILD)/$$level/growth; rm -rf $$dir; mkdir -p $$dir; \
	  for stage in $(MEASURE_GROWTH_STAGES); do \
	    MEASURE_GROWTH_DB=$$results/$$stage.odb MEASURE_GROWTH_LIST=$$dir/$$stage.list \
	      $(MEASURE_PNR) $(HCE_ROOT)/scripts/measure_growth.tcl > $$dir/$$stage.log 2>&1 || \
	      { echo "measure-growth: $$level $$stage not listed (see $$dir/$$stage.log)"; status=1; }; \
	  done; \
	  MEASURE_LEVEL=$$level MEASURE_GROWTH_DIR=$$dir MEASURE_GROWTH_STAGES="$(MEASURE_GROWTH_STAGES)" \
	    MEASURE_GROWTH_NETLIST=$$netlist tclsh $(HCE_ROOT)/scripts/measure_growth.tcl || status=1; \
	done; \
	exit $$status

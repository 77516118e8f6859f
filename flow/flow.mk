# Physical flow targets

HCE_ROOT  ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
include $(HCE_ROOT)/tools/tools.mk

# Threads: one run of 8, or two of 4 side by side
HCE_CORES ?= 8

include $(HCE_ROOT)/flow/cells.mk
include $(HCE_ROOT)/flow/top/cells.mk

HCE_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

HCE_STAMP = tclsh $(HCE_ROOT)/flow/scripts/stamp.tcl
HCE_PLACE_STAGES = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
  do-3_6_place_repair_timing

.PHONY: hce-force
hce-force:

# ---------------------------------------------------------------------
# Partition hce_pole
# ---------------------------------------------------------------------

POLE_BUILD   := $(HCE_ROOT)/build/pole
POLE_WORK    := $(POLE_BUILD)/orfs
POLE_RESULTS := $(POLE_WORK)/results/asap7/hce_pole/base
POLE_NETLIST := $(POLE_BUILD)/synth/hce_pole.v
POLE_RTL     ?= $(HCE_ROOT)/rtl/hce_pkg.sv $(HCE_ROOT)/rtl/pole_pkg.sv \
  $(HCE_ROOT)/rtl/hce_clkgate.sv $(HCE_ROOT)/rtl/hce_check_arm.sv \
  $(filter-out %/pole_pkg.sv,$(wildcard $(HCE_ROOT)/rtl/pole_*.sv)) \
  $(HCE_ROOT)/rtl/hce_pole.sv
POLE_SDC     ?= $(HCE_ROOT)/constraints/hce_pole_flow.sdc
POLE_MODE_SDCS ?= func:$(HCE_ROOT)/constraints/hce_pole_func.sdc \
  capture:$(HCE_ROOT)/constraints/hce_pole_capture.sdc
HCE_COMMON_SCRIPTS := $(addprefix $(HCE_ROOT)/flow/scripts/,pin_rows.tcl dont_use.tcl keep_cells.tcl \
  floorplan_pre.tcl supplies.tcl) $(wildcard $(HCE_ROOT)/flow/scripts/scan_*.tcl)
HCE_CTS_SCRIPTS := $(wildcard $(HCE_ROOT)/flow/scripts/cts_*.tcl)
POLE_SCRIPTS := $(wildcard $(HCE_ROOT)/flow/scripts/pole_*.tcl) $(HCE_COMMON_SCRIPTS)
POLE_SDC_ALL := $(wildcard $(HCE_ROOT)/constraints/hce_pole_*.sdc)
POLE_SETTINGS := $(HCE_ROOT)/flow/cells.mk $(HCE_ROOT)/tools/tools.mk \
  $(HCE_ROOT)/flow/pole/config.mk

POLE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HCE_ROOT)/flow/pole/config.mk WORK_HOME=$(POLE_WORK) \
  OPENROAD_EXE=$(HCE_PNR_EXE) NUM_CORES=$(HCE_CORES) \
  DONT_USE_CELLS='$(HCE_FLOW_DONT_USE)' \
  HCE_POLE_NETLIST=$(POLE_NETLIST) HCE_POLE_SDC=$(POLE_SDC)

# Synthesis
$(POLE_BUILD)/synth.hash: hce-force
	@$(HCE_STAMP) $@ $(POLE_RTL) $(POLE_SDC_ALL) $(HCE_ROOT)/tools/synth.tcl $(HCE_ROOT)/tools/tools.mk $(HCE_ROOT)/flow/cells.mk

$(POLE_NETLIST): $(POLE_BUILD)/synth.hash
	@echo "synth-pole: synthesizing hce_pole"
	$(call hce_synth,hce_pole,$(POLE_RTL),$(POLE_SDC),$@,$(POLE_BUILD)/synth,$(HCE_MEMORY_LIB))
	mkdir -p $(POLE_BUILD)/results
	cp $@ $(POLE_BUILD)/results/1_2_yosys.v

.PHONY: synth-pole
synth-pole: $(POLE_NETLIST)

# Floorplan: memories, pins, scan swap, taps and power grid
$(POLE_BUILD)/floorplan.hash: hce-force $(POLE_NETLIST)
	@$(HCE_STAMP) $@ $(POLE_NETLIST) $(POLE_SDC_ALL) $(POLE_SETTINGS) $(POLE_SCRIPTS)

$(POLE_BUILD)/floorplan.done: $(POLE_BUILD)/floorplan.hash
	@echo "floorplan-pole: floorplan and power grid"
	mkdir -p $(POLE_RESULTS)
	cp $(POLE_NETLIST) $(POLE_RESULTS)/1_2_yosys.v
	echo "source $(POLE_SDC)" > $(POLE_RESULTS)/1_2_yosys.sdc
	$(POLE_ORFS) do-1_synth do-floorplan
	cp $< $@

.PHONY: floorplan-pole
floorplan-pole: $(POLE_BUILD)/floorplan.done

# Placement: global placement, scan stitching, repair, legalization
$(POLE_BUILD)/place.hash: hce-force $(POLE_BUILD)/floorplan.done
	@$(HCE_STAMP) $@ $(POLE_BUILD)/floorplan.done $(POLE_SETTINGS) $(POLE_SCRIPTS)

$(POLE_BUILD)/place.done: $(POLE_BUILD)/place.hash
	@echo "place-pole: placement at 1.1 GHz"
	$(POLE_ORFS) $(HCE_PLACE_STAGES)
	HCE_REPORT_DB=$(POLE_RESULTS)/3_6_place_repair_timing.odb HCE_REPORT_DEF=$(POLE_BUILD)/hce_pole_place.def \
	  $(POLE_ORFS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def
	cp $< $@

.PHONY: place-pole
place-pole: $(POLE_BUILD)/place.done

# Placed timing by mode, layout picture
$(POLE_BUILD)/place_report.done: $(POLE_BUILD)/place.done
	@echo "report-pole: placed timing by mode"
	for entry in $(POLE_MODE_SDCS); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  HCE_REPORT_DB=$(POLE_RESULTS)/3_6_place_repair_timing.odb HCE_REPORT_SDC=$$sdc \
	  HCE_REPORT_MODE=$$mode HCE_REPORT_DIR=$(POLE_BUILD)/reports \
	  $(POLE_ORFS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/report_timing.tcl \
	    RUN_LOG_NAME_STEM=report_$$mode || exit 1; \
	done
	mkdir -p $(HCE_ROOT)/doc/img
	rm -f $(HCE_ROOT)/doc/img/hce_pole_place.png
	$(call hce_picture,$(HCE_ROOT)/flow/scripts/picture.tcl,$(POLE_BUILD)/picture.log,\
	  HCE_PICTURE_DEF=$(POLE_BUILD)/hce_pole_place.def HCE_PICTURE_PNG=$(HCE_ROOT)/doc/img/hce_pole_place.png \
	  HCE_PICTURE_LEFS="$(HCE_PICTURE_LEFS)")
	test -s $(HCE_ROOT)/doc/img/hce_pole_place.png
	touch $@

.PHONY: report-pole
report-pole: $(POLE_BUILD)/place_report.done

# Static drop of the placed partition, fed at its M6 pins
.PHONY: ir-pole
ir-pole: $(POLE_BUILD)/place.done
	@echo "ir-pole: static drop estimate"
	mkdir -p $(POLE_BUILD)/ir
	HCE_IR_DB=$(POLE_RESULTS)/3_6_place_repair_timing.odb HCE_IR_SDC=$(HCE_ROOT)/constraints/hce_pole_func.sdc \
	  HCE_IR_SUPPLY=0.63 HCE_IR_DIR=$(POLE_BUILD)/ir \
	  $(POLE_ORFS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop

# Clock tree: memories on the register tree, constraints read again,
# setup and hold repair at both corners
$(POLE_BUILD)/cts.hash: hce-force $(POLE_BUILD)/place.done
	@$(HCE_STAMP) $@ $(POLE_BUILD)/place.done $(POLE_SETTINGS) $(HCE_CTS_SCRIPTS) $(POLE_SDC_ALL)

$(POLE_BUILD)/cts.done: $(POLE_BUILD)/cts.hash
	@echo "cts-pole: clock tree and repair"
	$(POLE_ORFS) do-cts
	cp $< $@

.PHONY: cts-pole
cts-pole: $(POLE_BUILD)/cts.done

# Global route with repair; judged here before detailed routing
$(POLE_BUILD)/grt.hash: hce-force $(POLE_BUILD)/cts.done
	@$(HCE_STAMP) $@ $(POLE_BUILD)/cts.done $(POLE_SETTINGS)

$(POLE_BUILD)/grt.done: $(POLE_BUILD)/grt.hash
	@echo "grt-pole: global route"
	$(POLE_ORFS) do-5_1_grt
	cp $< $@

.PHONY: grt-pole
grt-pole: $(POLE_BUILD)/grt.done

# Detailed route, antenna repair, fill cells
$(POLE_BUILD)/route.hash: hce-force $(POLE_BUILD)/grt.done
	@$(HCE_STAMP) $@ $(POLE_BUILD)/grt.done $(POLE_SETTINGS)

$(POLE_BUILD)/route.done: $(POLE_BUILD)/route.hash
	@echo "route-pole: detailed route"
	$(POLE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

.PHONY: route-pole
route-pole: $(POLE_BUILD)/route.done

# Final layout: extraction, report, DEF and GDS
$(POLE_BUILD)/final.hash: hce-force $(POLE_BUILD)/route.done
	@$(HCE_STAMP) $@ $(POLE_BUILD)/route.done $(POLE_SETTINGS)

$(POLE_BUILD)/final.done: $(POLE_BUILD)/final.hash
	@echo "final-pole: final report and GDS"
	$(POLE_ORFS) do-finish do-gds
	test -s $(POLE_RESULTS)/6_final.def
	test -s $(POLE_RESULTS)/6_final.gds
	cp $(POLE_RESULTS)/6_final.def $(POLE_BUILD)/hce_pole_final.def
	cp $(POLE_RESULTS)/6_final.gds $(POLE_BUILD)/hce_pole_final.gds
	cp $(POLE_RESULTS)/6_final.v $(POLE_BUILD)/hce_pole_final.v
	cp $< $@

.PHONY: final-pole
final-pole: $(POLE_BUILD)/final.done

# Partition abstract from the final layout: LEF, GDS and one timing view per
# corner, each written in a session of its own from the constraints without
# port drivers and with the tree's mean arrival
POLE_ABSTRACT := $(POLE_BUILD)/abstract
POLE_ABSTRACT_CORNERS := slow typical fast
POLE_ABSTRACT_ENV = HCE_ABSTRACT_DB=$(POLE_RESULTS)/6_final.odb HCE_ABSTRACT_SPEF=$(POLE_RESULTS)/6_final.spef \
  HCE_ABSTRACT_SDC=$(POLE_ABSTRACT)/abstract.sdc HCE_ABSTRACT_DIR=$(POLE_ABSTRACT)

$(POLE_BUILD)/abstract.hash: hce-force $(POLE_BUILD)/final.done
	@$(HCE_STAMP) $@ $(POLE_BUILD)/final.done $(HCE_ROOT)/flow/scripts/abstract.tcl \
	  $(HCE_ROOT)/flow/scripts/lef_supply_segments.py

$(POLE_BUILD)/abstract.done: $(POLE_BUILD)/abstract.hash
	@echo "abstract-pole: LEF, GDS and timing views"
	mkdir -p $(POLE_ABSTRACT)
	echo "set skip_port_drivers 1" > $(POLE_ABSTRACT)/abstract.sdc
	echo "set clock_tree_built 1" >> $(POLE_ABSTRACT)/abstract.sdc
	echo "source $(POLE_SDC)" >> $(POLE_ABSTRACT)/abstract.sdc
	rm -f $(POLE_ABSTRACT)/hce_pole.lef $(POLE_ABSTRACT)/hce_pole_*.lib
	for corner in $(POLE_ABSTRACT_CORNERS); do \
	  lef=; if [ $$corner = slow ]; then lef=$(POLE_ABSTRACT)/hce_pole.lef; fi; \
	  $(POLE_ABSTRACT_ENV) HCE_ABSTRACT_CORNER=$$corner HCE_ABSTRACT_LEF=$$lef \
	  $(POLE_ORFS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	  test -s $(POLE_ABSTRACT)/hce_pole_$$corner.lib || exit 1; \
	done
	test -s $(POLE_ABSTRACT)/hce_pole.lef
	$(PYTHON) $(HCE_ROOT)/flow/scripts/lef_supply_segments.py $(POLE_ABSTRACT)/hce_pole.lef $(POLE_ABSTRACT)/hce_pole_seg.lef
	mv $(POLE_ABSTRACT)/hce_pole_seg.lef $(POLE_ABSTRACT)/hce_pole.lef
	cp $(POLE_RESULTS)/6_final.gds $(POLE_ABSTRACT)/hce_pole.gds
	cp $< $@

.PHONY: abstract-pole
abstract-pole: $(POLE_BUILD)/abstract.done

# ---------------------------------------------------------------------
# Engine top hce_top
# ---------------------------------------------------------------------

TOP_BUILD    := $(HCE_ROOT)/build/top
TOP_WORK     := $(TOP_BUILD)/orfs
TOP_RESULTS  := $(TOP_WORK)/results/asap7/hce_top/base
TOP_NETLIST  := $(TOP_BUILD)/synth/hce_top.v
TOP_RTL      ?= $(HCE_ROOT)/rtl/hce_pkg.sv \
  $(filter-out %/hce_pkg.sv %/hce_pole.sv,$(wildcard $(HCE_ROOT)/rtl/hce_*.sv))
TOP_SDC      ?= $(HCE_ROOT)/constraints/hce_top_flow.sdc
TOP_SDC_ALL  := $(wildcard $(HCE_ROOT)/constraints/hce_top_*.sdc)
TOP_MODE_SDCS ?= func:$(HCE_ROOT)/constraints/hce_top_func.sdc \
  capture:$(HCE_ROOT)/constraints/hce_top_capture.sdc
TOP_SCRIPTS  := $(wildcard $(HCE_ROOT)/flow/scripts/top_*.tcl) $(HCE_COMMON_SCRIPTS)
TOP_SETTINGS := $(HCE_ROOT)/flow/cells.mk $(HCE_ROOT)/flow/top/cells.mk $(HCE_ROOT)/tools/tools.mk \
  $(HCE_ROOT)/flow/top/config.mk

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HCE_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(HCE_PNR_EXE) NUM_CORES=$(HCE_CORES) \
  DONT_USE_CELLS='$(HCE_TOP_FLOW_DONT_USE)' \
  HCE_TOP_NETLIST=$(TOP_NETLIST) HCE_TOP_SDC=$(TOP_SDC) HCE_POLE_ABSTRACT=$(POLE_ABSTRACT)

# Synthesis, with the partition as its slow timing view
$(TOP_BUILD)/synth.hash: hce-force $(POLE_BUILD)/abstract.done
	@$(HCE_STAMP) $@ $(TOP_RTL) $(TOP_SDC_ALL) $(POLE_BUILD)/abstract.done $(HCE_ROOT)/tools/synth.tcl $(HCE_ROOT)/tools/tools.mk $(HCE_ROOT)/flow/cells.mk

$(TOP_NETLIST): $(TOP_BUILD)/synth.hash
	@echo "synth-top: synthesizing hce_top"
	$(call hce_synth,hce_top,$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/synth,$(POLE_ABSTRACT)/hce_pole_slow.lib)
	mkdir -p $(TOP_BUILD)/results
	cp $@ $(TOP_BUILD)/results/1_2_yosys.v

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# Floorplan: partitions, pins, scan swap, taps, power mesh and bumps
$(TOP_BUILD)/floorplan.hash: hce-force $(TOP_NETLIST)
	@$(HCE_STAMP) $@ $(TOP_NETLIST) $(TOP_SDC_ALL) $(TOP_SETTINGS) $(TOP_SCRIPTS) $(POLE_BUILD)/abstract.done

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.hash
	@echo "floorplan-top: floorplan and power mesh"
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(TOP_SDC)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/power_sources.toml $(HCE_ROOT)/flow/top/power_sources.toml
	cp $< $@

.PHONY: floorplan-top
floorplan-top: $(TOP_BUILD)/floorplan.done

# Placement
$(TOP_BUILD)/place.hash: hce-force $(TOP_BUILD)/floorplan.done
	@$(HCE_STAMP) $@ $(TOP_BUILD)/floorplan.done $(TOP_SETTINGS) $(TOP_SCRIPTS)

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.hash
	@echo "place-top: placement at 1.1 GHz"
	$(TOP_ORFS) $(HCE_PLACE_STAGES)
	HCE_REPORT_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb HCE_REPORT_DEF=$(TOP_BUILD)/hce_top_place.def \
	  $(TOP_ORFS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def
	cp $< $@

.PHONY: place-top
place-top: $(TOP_BUILD)/place.done

# Placed timing by mode, layout picture
$(TOP_BUILD)/place_report.done: $(TOP_BUILD)/place.done
	@echo "report-top: placed timing by mode"
	for entry in $(TOP_MODE_SDCS); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  HCE_REPORT_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb HCE_REPORT_SDC=$$sdc \
	  HCE_REPORT_MODE=$$mode HCE_REPORT_DIR=$(TOP_BUILD)/reports \
	  $(TOP_ORFS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/report_timing.tcl \
	    RUN_LOG_NAME_STEM=report_$$mode || exit 1; \
	done
	mkdir -p $(HCE_ROOT)/doc/img
	rm -f $(HCE_ROOT)/doc/img/hce_top_place.png
	$(call hce_picture,$(HCE_ROOT)/flow/scripts/picture.tcl,$(TOP_BUILD)/picture.log,\
	  HCE_PICTURE_DEF=$(TOP_BUILD)/hce_top_place.def HCE_PICTURE_PNG=$(HCE_ROOT)/doc/img/hce_top_place.png \
	  HCE_PICTURE_RESOLUTION=0.12 HCE_PICTURE_LEFS="$(HCE_PICTURE_LEFS) $(POLE_ABSTRACT)/hce_pole.lef")
	test -s $(HCE_ROOT)/doc/img/hce_top_place.png
	touch $@

.PHONY: report-top
report-top: $(TOP_BUILD)/place_report.done

# Clock tree: root at the spine centre, balanced to the partitions' views
$(TOP_BUILD)/cts.hash: hce-force $(TOP_BUILD)/place.done
	@$(HCE_STAMP) $@ $(TOP_BUILD)/place.done $(TOP_SETTINGS) $(HCE_CTS_SCRIPTS) $(TOP_SDC_ALL)

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.hash
	@echo "cts-top: clock tree and repair"
	$(TOP_ORFS) do-cts
	cp $< $@

.PHONY: cts-top
cts-top: $(TOP_BUILD)/cts.done

# Global route with repair; judged here before detailed routing
$(TOP_BUILD)/grt.hash: hce-force $(TOP_BUILD)/cts.done
	@$(HCE_STAMP) $@ $(TOP_BUILD)/cts.done $(TOP_SETTINGS)

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.hash
	@echo "grt-top: global route"
	$(TOP_ORFS) do-5_1_grt
	cp $< $@

.PHONY: grt-top
grt-top: $(TOP_BUILD)/grt.done

# Detailed route, antenna repair, fill cells
$(TOP_BUILD)/route.hash: hce-force $(TOP_BUILD)/grt.done
	@$(HCE_STAMP) $@ $(TOP_BUILD)/grt.done $(TOP_SETTINGS) $(HCE_ROOT)/tools/route_repair.tcl

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.hash
	@echo "route-top: detailed route"
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

.PHONY: route-top
route-top: $(TOP_BUILD)/route.done

# Final layout: extraction, report, DEF and GDS with the partition merged in
$(TOP_BUILD)/final.hash: hce-force $(TOP_BUILD)/route.done
	@$(HCE_STAMP) $@ $(TOP_BUILD)/route.done $(TOP_SETTINGS) $(POLE_BUILD)/abstract.done

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.hash
	@echo "final-top: final report and GDS"
	$(TOP_ORFS) do-finish do-gds
	test -s $(TOP_RESULTS)/6_final.def
	test -s $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/hce_top_final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/hce_top_final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/hce_top_final.v
	cp $< $@

.PHONY: final-top
final-top: $(TOP_BUILD)/final.done

# ---------------------------------------------------------------------
# Equivalence of the final partition netlist with the RTL
# ---------------------------------------------------------------------

POLE_EQ_HINTS   := $(POLE_BUILD)/synth/hints
POLE_EQ_NETLIST := $(POLE_BUILD)/hce_pole_final.v

.PHONY: eq-pole
eq-pole: $(POLE_BUILD)/final.done
	@echo "eq-pole: final netlist against the RTL, scan_en at 0"
	$(call hce_equiv,hce_pole,$(POLE_RTL),$(HCE_SYNTH_LIBS) $(HCE_MEMORY_LIB),$(POLE_NETLIST),$(POLE_EQ_HINTS),$(POLE_EQ_NETLIST),clk,$(POLE_BUILD)/equiv)

# ---------------------------------------------------------------------
# Final pictures of each level, drawn by openroad from the final layout
# (6_final.def, the DEF of 6_final.odb): macros, cells and supply straps;
# signal wires by group of layers; a window of the lower layers; the RUDY
# congestion estimate; at the top, the spine's placement density. Each is
# scaled and reduced to 64 colours by ImageMagick's magick. openroad's GUI
# exits with 0 on any failure, so the script writes pass or fail to a
# status file.
# ---------------------------------------------------------------------

HCE_PICTURE_PACK ?= magick
HCE_PICTURES_POLE := $(addprefix $(HCE_ROOT)/doc/img/hce_pole_,final.png route_M4_M5_M6.png zoom.png congestion.png)
HCE_PICTURES_TOP  := $(addprefix $(HCE_ROOT)/doc/img/hce_top_,final.png route_M4_M5.png route_M6_M7.png \
  zoom.png congestion.png spine_density.png)

# $(call hce_final_pictures,NAME,BUILD,RESULTS,LEFS,PICTURES,SETTINGS)
define hce_final_pictures
	@command -v $(HCE_PICTURE_PACK) > /dev/null || { echo "pictures: $(HCE_PICTURE_PACK) not found"; exit 1; }
	mkdir -p $(HCE_ROOT)/doc/img
	rm -f $(5)
	$(call hce_picture,$(HCE_ROOT)/flow/scripts/picture.tcl,$(2)/picture_final.log,\
	  HCE_PICTURE_DEF=$(3)/6_final.def HCE_PICTURE_SOURCE=6_final.def HCE_PICTURE_LEFS="$(4)" \
	  HCE_PICTURE_DIR=$(HCE_ROOT)/doc/img HCE_PICTURE_NAME=$(1) HCE_PICTURE_PACK=$(HCE_PICTURE_PACK) \
	  HCE_PICTURE_STATUS=$(2)/picture_final.status $(6))
	test "$$(cat $(2)/picture_final.status)" = pass
	for picture in $(5); do test -s $$picture || exit 1; done
endef

.PHONY: pictures-pole pictures-top
pictures-pole: $(POLE_BUILD)/final.done
	$(call hce_final_pictures,hce_pole,$(POLE_BUILD),$(POLE_RESULTS),$(HCE_PICTURE_LEFS),$(HCE_PICTURES_POLE),\
	  HCE_PICTURE_RESOLUTION=0.05 HCE_PICTURE_WIDTH=800 HCE_PICTURE_DETAIL_WIDTH=1000 \
	  HCE_PICTURE_MACRO_LAYER=M4 HCE_PICTURE_POWER_LAYERS="M5 M6" HCE_PICTURE_POWER_NETS="VDD VSS" \
	  HCE_PICTURE_ROUTE_GROUPS="{M4 M5 M6}" HCE_PICTURE_ZOOM="56 56 64 61" HCE_PICTURE_ZOOM_RESOLUTION=0.008)

pictures-top: $(TOP_BUILD)/final.done
	$(call hce_final_pictures,hce_top,$(TOP_BUILD),$(TOP_RESULTS),$(HCE_PICTURE_LEFS) $(POLE_ABSTRACT)/hce_pole.lef,$(HCE_PICTURES_TOP),\
	  HCE_PICTURE_RESOLUTION=0.1 HCE_PICTURE_WIDTH=800 HCE_PICTURE_DETAIL_WIDTH=1200 HCE_PICTURE_FINAL_MAX_KB=150 \
	  HCE_PICTURE_MACRO_LAYER=M6 HCE_PICTURE_POWER_LAYERS="M8 M9" HCE_PICTURE_POWER_NETS=VDD \
	  HCE_PICTURE_ROUTE_GROUPS="{M4 M5} {M6 M7}" HCE_PICTURE_ZOOM="186 132 194 137" HCE_PICTURE_ZOOM_RESOLUTION=0.008 \
	  HCE_PICTURE_SPINE=1)

# ---------------------------------------------------------------------
# Final timing by mode and corner, one session each, extracted parasitics
# ---------------------------------------------------------------------

POLE_FINAL_MODE_SDCS ?= $(POLE_MODE_SDCS) shift:$(HCE_ROOT)/constraints/hce_pole_shift.sdc \
  bist:$(HCE_ROOT)/constraints/hce_pole_bist.sdc
TOP_FINAL_MODE_SDCS ?= $(TOP_MODE_SDCS) shift:$(HCE_ROOT)/constraints/hce_top_shift.sdc \
  bist:$(HCE_ROOT)/constraints/hce_top_bist.sdc
HCE_FINAL_CORNERS := slow fast

# $(call hce_final_report,ORFS,RESULTS,BUILD,MODE_SDCS)
define hce_final_report
	for entry in $(4); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in $(HCE_FINAL_CORNERS); do \
	    HCE_REPORT_DB=$(2)/6_final.odb HCE_REPORT_SPEF=$(2)/6_final.spef HCE_REPORT_SDC=$$sdc \
	    HCE_REPORT_MODE=$$mode HCE_REPORT_CORNER=$$corner HCE_REPORT_DIR=$(3)/reports \
	    $(1) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/report_timing.tcl \
	      RUN_LOG_NAME_STEM=final_$${mode}_$$corner || exit 1; \
	    test -s $(3)/reports/final_$${mode}_$$corner.summary || exit 1; \
	  done; \
	done
	cat $(3)/reports/final_*.summary
endef

.PHONY: report-final-pole report-final-top
report-final-pole: $(POLE_BUILD)/final.done
	@echo "report-final-pole: final timing by mode and corner"
	rm -f $(POLE_BUILD)/reports/final_*
	$(call hce_final_report,$(POLE_ORFS),$(POLE_RESULTS),$(POLE_BUILD),$(POLE_FINAL_MODE_SDCS))

report-final-top: $(TOP_BUILD)/final.done
	@echo "report-final-top: final timing by mode and corner"
	rm -f $(TOP_BUILD)/reports/final_*
	$(call hce_final_report,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_BUILD),$(TOP_FINAL_MODE_SDCS))
include $(HCE_ROOT)/flow/handoff.mk

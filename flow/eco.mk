# ECO 1 of the engine top hce_top: revision 2's logic in the routed top
#
# Included from the Makefile after flow/flow.mk, whose top variables it
# reads. Every output lies under build/eco/. Each stage is redone when the
# content of its inputs changes (flow/scripts/stamp.tcl), as in flow.mk.
#
#   eco-rtl     the RTL with the ECO's patch applied (build/eco/src/rtl)
#   eco-synth   that RTL through the project's synthesis (build/eco/synth)
#   eco-splice  the patched netlist that the ECO copies from and sign-off
#               compares with: the synthesis, with the base's logic kept at
#               end points where a proof from reset allows it
#               (flow/scripts/eco_splice.tcl, build/eco/splice)
#   eco-route   the change found, copied into the routed top, placed in
#               free sites, clocked, stitched and routed (flow/scripts/eco_layout.tcl)
#   eco-final   the flow's final step: DEF, Verilog, SPEF, and the GDS
#               merged with the partition's
#   eco-report  setup and hold by mode and corner, of the base and of the
#               ECO, on the router's extraction
#
# The base is the top's final routed layout (build/top, target final-top).
# Threads: HCE_CORES, as in flow.mk.

ECO_BUILD   := $(HCE_ROOT)/build/eco
ECO_WORK    := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/hce_top/base
ECO_PATCH   ?= $(HCE_ROOT)/eco/rtl.patch
ECO_SRC     := $(ECO_BUILD)/src
ECO_RTL_DIR := $(ECO_SRC)/rtl
# The top's RTL files, from the patched copy
ECO_RTL     := $(patsubst $(HCE_ROOT)/rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))
# gatesyn's netlist of the patched RTL
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/hce_top.v
# The spliced netlist: the ECO's and sign-off's patched netlist
ECO_SPLICE  := $(ECO_BUILD)/splice
ECO_NETLIST := $(ECO_SPLICE)/hce_top.v
ECO_LAYOUT  := $(ECO_BUILD)/layout
ECO_NAME    := hce_top_eco1
# The layout's scripts; the splice's own script is left out, since the
# layout reads the spliced netlist, whose content the stamp holds
ECO_SCRIPTS := $(filter-out %/eco_splice.tcl,$(wildcard $(HCE_ROOT)/flow/scripts/eco_*.tcl)) \
  $(HCE_ROOT)/flow/scripts/cts_leaf.tcl \
  $(HCE_ROOT)/flow/scripts/supplies.tcl $(HCE_ROOT)/tools/eco_check.tcl $(HCE_ROOT)/tools/eco_repair.tcl
# The partition's chain listing: its shortest chain bounds the top's chains
ECO_POLE_CHAINS := $(POLE_RESULTS)/scan_chains.txt
# 1: the copy stops at nets that the base already computes, proved equal
ECO_REUSE   ?= 1
# Cells that the repair may add before eco-route fails. The goal is none:
# the repair only sizes (tools/eco_repair.tcl). A trial may raise the bar
# on make's command line (runs/eco_1.rst: the ECO of release 1.4 placed 83).
ECO_REPAIR_CELLS_MAX ?= 0
# Sites of padding on each side of a new cell while it is legalised
# (flow/scripts/eco_place.tcl), so that the new cells spread and the
# router keeps room between their pins. On the 1.1 GHz top of commit
# e7ec2e3 the ECO's 851 cells sat at the mouth of a south channel, where
# the top's layer adjustment already binds: the incremental global route
# left an overflow of 1,556 and the detailed route 1,196 violations. Two
# sites a side left 716 (runs/reset_ordering_1.rst, section "ECO route").
ECO_PLACE_PADDING ?= 2
# Rounds that route the nets of the router's violations again after the
# repair (flow/scripts/eco_route.tcl, eco_reroute_violations); each round
# also lets global routing move the nets around them. One round of 438
# nets cleared the 716 violations above.
ECO_REROUTE_ROUNDS ?= 4
# New registers that one clock leaf may take (flow/scripts/eco_layout.tcl).
# At 2 the 1.1 GHz top of commit e7ec2e3 missed setup (-26.6 ps into
# u_regs.limit_count, -9.3 ps at shot_in_ready), and 1 found too few
# leaves; 3 stays (runs/reset_ordering_1.rst, section "ECO route").
ECO_LEAF_NEW_MAX ?= 3

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HCE_ROOT)/flow/top/config.mk WORK_HOME=$(ECO_WORK) \
  OPENROAD_EXE=$(HCE_PNR_EXE) NUM_CORES=$(HCE_CORES) \
  DONT_USE_CELLS='$(HCE_TOP_FLOW_DONT_USE)' \
  HCE_TOP_NETLIST=$(TOP_NETLIST) HCE_TOP_SDC=$(TOP_SDC) HCE_POLE_ABSTRACT=$(POLE_ABSTRACT)

.PHONY: eco-rtl eco-synth eco-splice eco-route eco-final eco-report

# Patched RTL: a copy of rtl/ with the ECO's patch applied
$(ECO_BUILD)/rtl.hash: hce-force
	@test -s $(ECO_PATCH) || { echo "eco-rtl: no patch $(ECO_PATCH)"; exit 1; }
	@$(HCE_STAMP) $@ $(wildcard $(HCE_ROOT)/rtl/*.sv) $(ECO_PATCH)

$(ECO_BUILD)/rtl.done: $(ECO_BUILD)/rtl.hash
	@echo "eco-rtl: applying $(ECO_PATCH)"
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(HCE_ROOT)/rtl/*.sv $(ECO_RTL_DIR)/
	cd $(ECO_SRC) && patch -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

eco-rtl: $(ECO_BUILD)/rtl.done

# Synthesis of the patched RTL, as synth-top does it
$(ECO_BUILD)/synth.hash: hce-force $(ECO_BUILD)/rtl.done $(POLE_BUILD)/abstract.done
	@$(HCE_STAMP) $@ $(ECO_RTL) $(TOP_SDC_ALL) $(POLE_BUILD)/abstract.done $(HCE_ROOT)/tools/synth.tcl \
	  $(HCE_ROOT)/tools/tools.mk $(HCE_ROOT)/flow/cells.mk

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth.hash
	@echo "eco-synth: synthesizing the patched hce_top"
	$(call hce_synth,hce_top,$(ECO_RTL),$(TOP_SDC),$@,$(ECO_BUILD)/synth,$(POLE_ABSTRACT)/hce_pole_slow.lib)

eco-synth: $(ECO_SYNTH_NETLIST)

# Splice: the synthesis with the base's logic kept where it is proved to
# act as the synthesis' from reset (flow/scripts/eco_splice.tcl). The
# resets are the core reset port and the TAP reset, held for a few clk
# ticks, longer than the core reset's synchroniser.
ECO_SPLICE_SCRIPTS := $(addprefix $(HCE_ROOT)/flow/scripts/,eco_splice.tcl eco_diff.tcl eco_netlist.tcl)
ECO_RESETS  := rst_n=0 trst_n=0
ECO_RESET_CYCLES := 8

$(ECO_SPLICE)/splice.hash: hce-force $(ECO_SYNTH_NETLIST) $(TOP_BUILD)/final.done
	@mkdir -p $(ECO_SPLICE)
	@$(HCE_STAMP) $@ $(ECO_SYNTH_NETLIST) $(TOP_NETLIST) $(TOP_BUILD)/final.done $(ECO_SPLICE_SCRIPTS) \
	  $(HCE_ROOT)/flow/eco.mk

$(ECO_NETLIST): $(ECO_SPLICE)/splice.hash
	@echo "eco-splice: the patched netlist with the base's logic where proved"
	rm -rf $(ECO_SPLICE)/eq $(ECO_SPLICE)/seq $@
	$(call hce_pnr,$(HCE_ROOT)/flow/scripts/eco_splice.tcl,$(ECO_SPLICE)/splice.log,\
	  ECO_BASE_DB=$(TOP_RESULTS)/6_final.odb DESIGN_NAME=hce_top \
	  ECO_NEW_NETLIST=$(ECO_SYNTH_NETLIST) ECO_BASE_NETLIST=$(TOP_NETLIST) \
	  ECO_LIBS='$(HCE_SYNTH_LIBS)' ECO_MACRO_LIBS=$(POLE_ABSTRACT)/hce_pole_slow.lib \
	  ECO_THREADS=$(HCE_CORES) ECO_CLOCKS='$(ECO_CLOCKS)' ECO_RESETS='$(ECO_RESETS)' \
	  ECO_RESET_CYCLES=$(ECO_RESET_CYCLES) ECO_DIR=$(ECO_SPLICE) ECO_SPLICE_NETLIST=$@)
	test -s $@

eco-splice: $(ECO_NETLIST)

# Layout: difference, copy, sweep, placement, clock, scan and routing
# The base's final database and constraints are copied in first; the
# stage writes 5_route.odb for the final step.
ECO_LAYOUT_ENV = ECO_NEW_NETLIST=$(ECO_NETLIST) ECO_BASE_NETLIST=$(TOP_NETLIST) \
  ECO_LIBS='$(HCE_SYNTH_LIBS)' ECO_REUSE=$(ECO_REUSE) ECO_THREADS=$(HCE_CORES) \
  ECO_DIR=$(ECO_LAYOUT) ECO_POLE_CHAINS=$(ECO_POLE_CHAINS) \
  ECO_CHECK_TCL=$(HCE_ROOT)/tools/eco_check.tcl ECO_REPAIR_TCL=$(HCE_ROOT)/tools/eco_repair.tcl \
  ECO_REPAIR_CELLS_MAX=$(ECO_REPAIR_CELLS_MAX) ECO_PLACE_PADDING=$(ECO_PLACE_PADDING) ECO_REROUTE_ROUNDS=$(ECO_REROUTE_ROUNDS) ECO_LEAF_NEW_MAX=$(ECO_LEAF_NEW_MAX)

$(ECO_BUILD)/route.hash: hce-force $(ECO_NETLIST) $(TOP_BUILD)/final.done
	@$(HCE_STAMP) $@ $(ECO_NETLIST) $(TOP_NETLIST) $(TOP_BUILD)/final.done $(ECO_POLE_CHAINS) \
	  $(ECO_SCRIPTS) $(TOP_SETTINGS) $(HCE_ROOT)/flow/eco.mk

$(ECO_BUILD)/route.done: $(ECO_BUILD)/route.hash
	@echo "eco-route: ECO 1 in the routed top"
	rm -rf $(ECO_WORK) $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_base.sdc
	$(ECO_LAYOUT_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout
	test -s $(ECO_RESULTS)/5_route.odb
	test -s $(ECO_RESULTS)/scan_chains.txt
	cp $< $@

eco-route: $(ECO_BUILD)/route.done

# Final layout: the flow's final step on the ECO's routed layout
$(ECO_BUILD)/final.hash: hce-force $(ECO_BUILD)/route.done
	@$(HCE_STAMP) $@ $(ECO_BUILD)/route.done $(TOP_SETTINGS) $(POLE_BUILD)/abstract.done

$(ECO_BUILD)/final.done: $(ECO_BUILD)/final.hash
	@echo "eco-final: final report and GDS of ECO 1"
	$(ECO_ORFS) do-finish do-gds
	for ext in def gds v spef; do \
	  test -s $(ECO_RESULTS)/6_final.$$ext || exit 1; \
	  cp $(ECO_RESULTS)/6_final.$$ext $(ECO_BUILD)/$(ECO_NAME)_final.$$ext; \
	done
	cp $< $@

eco-final: $(ECO_BUILD)/final.done

# Timing by mode and corner, of the base and of the ECO, one session each
eco-report: $(ECO_BUILD)/final.done
	@echo "eco-report: base and ECO timing by mode and corner"
	rm -rf $(ECO_BUILD)/base/reports $(ECO_BUILD)/reports
	$(call hce_final_report,$(ECO_ORFS),$(TOP_RESULTS),$(ECO_BUILD)/base,$(TOP_FINAL_MODE_SDCS))
	$(call hce_final_report,$(ECO_ORFS),$(ECO_RESULTS),$(ECO_BUILD),$(TOP_FINAL_MODE_SDCS))

# Equivalence of the ECO's final netlist with the patched netlist (the
# spliced synthesis, ECO_NETLIST, which sign-off's files.synth names)
# (tools/eco_equiv.tcl): the scan enable held at 0 at its source pin, the
# scan outputs taken off. eco-equiv-bad is seen to fail: the same netlist
# against the base synthesis, of the RTL before the patch.
# The scan enable's source pin is the top flow's SCAN_ENABLE; the clocks
# are design.json's.
ECO_SCAN_ENABLE := $(shell sed -n 's/^export SCAN_ENABLE *= *//p' $(HCE_ROOT)/flow/top/config.mk)
ECO_CLOCKS      := clk aclk tck
ECO_EQUIV_ENV = EQ_TOP=hce_top EQ_NETLIST=$(ECO_BUILD)/$(ECO_NAME)_final.v \
  EQ_LIBS='$(HCE_SYNTH_LIBS) $(POLE_ABSTRACT)/hce_pole_slow.lib' EQ_HOLD=$(ECO_SCAN_ENABLE) \
  EQ_SCAN_OUT=scan_out EQ_CLOCKS='$(ECO_CLOCKS)' EQ_THREADS=$(HCE_CORES)

.PHONY: eco-equiv eco-equiv-bad
eco-equiv: $(ECO_BUILD)/final.done
	@echo "eco-equiv: ECO netlist against the patched netlist"
	$(ECO_EQUIV_ENV) EQ_SYNTH=$(ECO_NETLIST) EQ_DIR=$(ECO_BUILD)/equiv tclsh $(HCE_ROOT)/tools/eco_equiv.tcl

eco-equiv-bad: $(ECO_BUILD)/final.done
	@echo "eco-equiv-bad: ECO netlist against the base synthesis, which must fail"
	@if $(ECO_EQUIV_ENV) EQ_SYNTH=$(TOP_NETLIST) EQ_DIR=$(ECO_BUILD)/equiv_bad tclsh $(HCE_ROOT)/tools/eco_equiv.tcl \
	  > $(ECO_BUILD)/equiv_bad.log 2>&1; then \
	  echo "eco-equiv-bad: the base synthesis passed as the ECO's"; exit 1; fi
	grep -q 'NOT-EQUIVALENT' $(ECO_BUILD)/equiv_bad/eq.log || { echo "eco-equiv-bad: failed without a verdict"; exit 1; }
	@echo "eco-equiv-bad: the base synthesis differs from the ECO netlist, as it must"

# The [frozen] table and goals for signoff/hce_top_eco1.toml, from the
# ECO's layout records (flow/scripts/eco_frozen.tcl)
.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/route.done
	ECO_DIR=$(ECO_LAYOUT) ECO_START=build/top/hce_top_final.def ECO_OUT=$(ECO_BUILD)/frozen.toml \
	  ECO_REPAIR_CELLS_MAX=$(ECO_REPAIR_CELLS_MAX) \
	  tclsh $(HCE_ROOT)/flow/scripts/eco_frozen.tcl

# The ECO's layout checks seen to fail, on a copy with one net opened
.PHONY: eco-check-bad
eco-check-bad: $(ECO_BUILD)/route.done
	mkdir -p $(ECO_BUILD)/check_bad
	$(call hce_pnr,$(HCE_ROOT)/flow/scripts/eco_check_bad.tcl,$(ECO_BUILD)/check_bad/run.log,\
	  ECO_BAD_DB=$(ECO_RESULTS)/5_route.odb ECO_CHECK_TCL=$(HCE_ROOT)/tools/eco_check.tcl \
	  ECO_DIR=$(ECO_BUILD)/check_bad REPORTS_DIR=$(ECO_BUILD)/check_bad)

# Pictures of the ECO's final layout, as pictures-top draws the 1.2 top
HCE_PICTURES_ECO := $(addprefix $(HCE_ROOT)/doc/img/hce_top_eco1_,final.png route_M4_M5.png route_M6_M7.png zoom.png)

.PHONY: pictures-eco
pictures-eco: $(ECO_BUILD)/final.done
	$(call hce_final_pictures,hce_top_eco1,$(ECO_BUILD),$(ECO_RESULTS),$(HCE_PICTURE_LEFS) $(POLE_ABSTRACT)/hce_pole.lef,$(HCE_PICTURES_ECO),\
	  HCE_PICTURE_RESOLUTION=0.1 HCE_PICTURE_WIDTH=800 HCE_PICTURE_DETAIL_WIDTH=1200 HCE_PICTURE_FINAL_MAX_KB=150 \
	  HCE_PICTURE_MACRO_LAYER=M6 HCE_PICTURE_POWER_LAYERS="M8 M9" HCE_PICTURE_POWER_NETS=VDD \
	  HCE_PICTURE_ROUTE_GROUPS="{M4 M5} {M6 M7}" HCE_PICTURE_ZOOM="186 132 194 137" HCE_PICTURE_ZOOM_RESOLUTION=0.008)

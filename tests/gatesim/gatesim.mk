# Gate-level scan shift and memory BIST runs
# Included by the root Makefile. Netlists come from the newest layouts:
# the final (routed) DEF where the flow has written one, else the placed
# one. GATESIM_POLE_DEF and GATESIM_TOP_DEF (or the Verilog netlists
# themselves) choose others. Each netlist is named after its DEF.

HCE_ROOT  ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

GATESIM_DIR   := $(HCE_ROOT)/tests/gatesim
GATESIM_BUILD := $(HCE_ROOT)/build/gatesim
GATESIM_CELLS := $(GATESIM_BUILD)/cells

# Layouts and chain reports
GATESIM_POLE_DEF    ?= $(firstword $(wildcard $(HCE_ROOT)/build/pole/hce_pole_final.def) \
  $(HCE_ROOT)/build/pole/hce_pole_place.def)
GATESIM_TOP_DEF     ?= $(firstword $(wildcard $(HCE_ROOT)/build/top/hce_top_final.def) \
  $(HCE_ROOT)/build/top/hce_top_place.def)
GATESIM_POLE_REPORT ?= $(HCE_ROOT)/build/pole/orfs/results/asap7/hce_pole/base/scan_chains.txt
GATESIM_TOP_REPORT  ?= $(HCE_ROOT)/build/top/orfs/results/asap7/hce_top/base/scan_chains.txt
GATESIM_POLE_FROM_DEF := $(GATESIM_BUILD)/$(notdir $(GATESIM_POLE_DEF:.def=.v))
GATESIM_TOP_FROM_DEF  := $(GATESIM_BUILD)/$(notdir $(GATESIM_TOP_DEF:.def=.v))
GATESIM_POLE_NETLIST ?= $(GATESIM_POLE_FROM_DEF)
GATESIM_TOP_NETLIST  ?= $(GATESIM_TOP_FROM_DEF)
GATESIM_POLE_CHAINS := $(GATESIM_POLE_NETLIST:.v=_chains.txt)
GATESIM_TOP_CHAINS  := $(GATESIM_TOP_NETLIST:.v=_chains.txt)
GATESIM_POLE_LEF    ?= $(HCE_ROOT)/build/pole/abstract/hce_pole.lef

# Scan enable roots: the partition port, and the TAP's scan enable register
# at the top (its named root buffer is not in the placed netlist)
GATESIM_POLE_ENABLE ?= scan_en
GATESIM_TOP_ENABLE  ?= u_tap.scan_en_q$$_DFFE_NN0P_/QN

# Kit views: slow-corner Liberty of the three Vt, LEF for the netlists
GATESIM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATESIM_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(GATESIM_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
GATESIM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
GATESIM_LEFS := $(GATESIM_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(GATESIM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(GATESIM_LEF_DIR)/fakeram7_128x64.lef
GATESIM_MEMORY := $(HCE_ROOT)/tb/models/fakeram7_128x64.sv

# The kit's own Verilog models (RVT), for the four-state runs
GATESIM_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_KIT_MODELS := $(foreach f,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
  SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(GATESIM_KIT_DIR)/asap7sc7p5t_$(f).v) $(GATESIM_KIT_DIR)/empty.v

# Four-state simulator call
include $(HCE_ROOT)/tools/gatesim_fourstate.mk

# Simulator
GATESIM_VERILATOR ?= verilator
GATESIM_VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN --x-assign unique --x-initial unique --timescale 1ns/1ps
GATESIM_RUNFLAGS := +verilator+rand+reset+2 +verilator+seed+5

# Seen-to-fail plants: chain and position of each
GATESIM_BAD_SE_CHAIN   ?= 2
GATESIM_BAD_SE_POS     ?= 400
GATESIM_BAD_SKIP_CHAIN ?= 5
GATESIM_BAD_SKIP_POS   ?= 300

.PHONY: gatesim-cells shift-pole shift-top shift-pole-bad cell-check cell-check-bad \
  tap-top tck-gates tap-top-diag shift-pole-4s shift-top-4s bist-top bist-top-bad

# Cell models, for the cells of every netlist there is: the partition's
# alone until the top has a layout
GATESIM_MODEL_NETLISTS = $(GATESIM_POLE_NETLIST) $(if $(wildcard $(GATESIM_TOP_DEF)),$(GATESIM_TOP_NETLIST))

$(GATESIM_CELLS)/lib_cells.v: $(GATESIM_DIR)/lib_models.tcl
	mkdir -p $(GATESIM_CELLS)
	GATESIM_LIBS="$(GATESIM_LIBS)" GATESIM_MODELS=$@ yosys -q -c $<

$(GATESIM_CELLS)/icg_cells.v: $(GATESIM_DIR)/icg_models.py $(GATESIM_MODEL_NETLISTS)
	mkdir -p $(GATESIM_CELLS)
	$(PYTHON) $< --libs $(foreach lib,$(GATESIM_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))) \
	  --netlists $(GATESIM_MODEL_NETLISTS) --out $@

gatesim-cells: $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v

GATESIM_MODELS = $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v $(GATESIM_MEMORY)

# Netlists from the layouts
$(GATESIM_POLE_FROM_DEF): $(GATESIM_POLE_DEF) $(GATESIM_DIR)/def_to_verilog.tcl
	mkdir -p $(GATESIM_BUILD)
	GATESIM_LEFS="$(GATESIM_LEFS)" GATESIM_DEF=$< GATESIM_NETLIST=$@ \
	  openroad -exit -no_init $(GATESIM_DIR)/def_to_verilog.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(GATESIM_TOP_FROM_DEF): $(GATESIM_TOP_DEF) $(GATESIM_POLE_LEF) $(GATESIM_DIR)/def_to_verilog.tcl
	mkdir -p $(GATESIM_BUILD)
	GATESIM_LEFS="$(GATESIM_LEFS) $(GATESIM_POLE_LEF)" GATESIM_DEF=$< GATESIM_NETLIST=$@ \
	  openroad -exit -no_init $(GATESIM_DIR)/def_to_verilog.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# One chain trace: $(call gatesim_trace,LEVEL,NETLIST,TABLE), LEVEL POLE or
# TOP. Prints one line a chain and writes the chain table; exits 1 if a
# chain cannot be traced or differs from the flow's report.
gatesim_trace = $(PYTHON) $(GATESIM_DIR)/chains.py $(2) --module $(GATESIM_$(1)_MODULE) \
  --enable '$(GATESIM_$(1)_ENABLE)' --report $(GATESIM_$(1)_REPORT) --table $(3)
GATESIM_POLE_MODULE := hce_pole
GATESIM_TOP_MODULE  := hce_top

# Chain tables, traced from the netlists and compared with the reports
$(GATESIM_POLE_CHAINS): $(GATESIM_POLE_NETLIST) $(GATESIM_DIR)/chains.py
	$(call gatesim_trace,POLE,$<,$@) || { rm -f $@; exit 1; }

$(GATESIM_TOP_CHAINS): $(GATESIM_TOP_NETLIST) $(GATESIM_DIR)/chains.py
	$(call gatesim_trace,TOP,$<,$@) || { rm -f $@; exit 1; }

# Both levels traced again into GATESIM_TRACE_DIR, whatever make built
# before: the gate-level record (scripts/gatesim_record.sh) reads these
# traces, since make runs the tracer above only when a chain table is out
# of date. Writes chains_pole.log, chains_top.log and their chain tables
# there; the tables above are left as they are.
GATESIM_TRACE_DIR ?= $(GATESIM_BUILD)/trace

.PHONY: gatesim-trace
gatesim-trace: $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_DIR)/chains.py
	mkdir -p $(GATESIM_TRACE_DIR)
	@status=0; \
	$(call gatesim_trace,POLE,$(GATESIM_POLE_NETLIST),$(GATESIM_TRACE_DIR)/chains_pole.txt) \
	  > $(GATESIM_TRACE_DIR)/chains_pole.log 2>&1 || status=1; \
	$(call gatesim_trace,TOP,$(GATESIM_TOP_NETLIST),$(GATESIM_TRACE_DIR)/chains_top.txt) \
	  > $(GATESIM_TRACE_DIR)/chains_top.log 2>&1 || status=1; \
	cat $(GATESIM_TRACE_DIR)/chains_pole.log $(GATESIM_TRACE_DIR)/chains_top.log; \
	exit $$status

# Partition shift bench
GATESIM_POLE_BENCH = $(GATESIM_DIR)/gatesim_pkg.sv $(GATESIM_DIR)/shift_pole_tb.sv

$(GATESIM_BUILD)/shift_pole/vshift_pole: $(GATESIM_POLE_NETLIST) $(GATESIM_POLE_BENCH) $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v
	mkdir -p $(GATESIM_BUILD)/shift_pole
	$(GATESIM_VERILATOR) $(GATESIM_VFLAGS) --top-module shift_pole_tb \
	  --Mdir $(GATESIM_BUILD)/shift_pole/obj -o ../vshift_pole \
	  $(GATESIM_MODELS) $(GATESIM_POLE_NETLIST) $(GATESIM_POLE_BENCH) \
	  > $(GATESIM_BUILD)/shift_pole/build.log 2>&1 || { tail -20 $(GATESIM_BUILD)/shift_pole/build.log; exit 1; }

shift-pole: $(GATESIM_POLE_CHAINS) $(GATESIM_BUILD)/shift_pole/vshift_pole
	@echo "shift-pole: $(GATESIM_POLE_NETLIST)"
	$(GATESIM_BUILD)/shift_pole/vshift_pole +chains=$(GATESIM_POLE_CHAINS) $(GATESIM_RUNFLAGS) \
	  > $(GATESIM_BUILD)/shift_pole/run.log 2>&1; rc=$$?; cat $(GATESIM_BUILD)/shift_pole/run.log; exit $$rc

# Top shift bench through the TAP, partitions linked
GATESIM_TOP_BENCH = $(HCE_ROOT)/tb/hce_tb_pkg.sv $(HCE_ROOT)/tb/hce_tb_tap.sv \
  $(GATESIM_DIR)/gatesim_pkg.sv $(GATESIM_DIR)/shift_top_tb.sv

$(GATESIM_BUILD)/shift_top/vshift_top: $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_TOP_BENCH) $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v
	mkdir -p $(GATESIM_BUILD)/shift_top
	$(GATESIM_VERILATOR) $(GATESIM_VFLAGS) --top-module shift_top_tb \
	  --Mdir $(GATESIM_BUILD)/shift_top/obj -o ../vshift_top \
	  $(GATESIM_MODELS) $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST) $(GATESIM_TOP_BENCH) \
	  > $(GATESIM_BUILD)/shift_top/build.log 2>&1 || { tail -20 $(GATESIM_BUILD)/shift_top/build.log; exit 1; }

shift-top: $(GATESIM_POLE_CHAINS) $(GATESIM_TOP_CHAINS) $(GATESIM_BUILD)/shift_top/vshift_top
	@echo "shift-top: $(GATESIM_TOP_NETLIST) with $(GATESIM_POLE_NETLIST)"
	$(GATESIM_BUILD)/shift_top/vshift_top +top_chains=$(GATESIM_TOP_CHAINS) \
	  +pole_chains=$(GATESIM_POLE_CHAINS) $(GATESIM_RUNFLAGS) \
	  > $(GATESIM_BUILD)/shift_top/run.log 2>&1; rc=$$?; cat $(GATESIM_BUILD)/shift_top/run.log; exit $$rc

# Seen to fail: scan enable of one flop tied low (the simulation must fail),
# and one flop dropped from a chain (the trace must fail)
GATESIM_BAD := $(GATESIM_BUILD)/bad

shift-pole-bad: $(GATESIM_POLE_NETLIST) $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v
	mkdir -p $(GATESIM_BAD)
	$(PYTHON) $(GATESIM_DIR)/break_netlist.py $(GATESIM_POLE_NETLIST) --report $(GATESIM_POLE_REPORT) \
	  --mode skip --chain $(GATESIM_BAD_SKIP_CHAIN) --position $(GATESIM_BAD_SKIP_POS) --out $(GATESIM_BAD)/pole_skip.v
	if $(PYTHON) $(GATESIM_DIR)/chains.py $(GATESIM_BAD)/pole_skip.v --module hce_pole \
	  --enable '$(GATESIM_POLE_ENABLE)' --report $(GATESIM_POLE_REPORT) --table $(GATESIM_BAD)/skip_chains.txt; then \
	  echo "shift-pole-bad: the trace passed a dropped flop"; exit 1; fi
	$(PYTHON) $(GATESIM_DIR)/break_netlist.py $(GATESIM_POLE_NETLIST) --report $(GATESIM_POLE_REPORT) \
	  --mode se --chain $(GATESIM_BAD_SE_CHAIN) --position $(GATESIM_BAD_SE_POS) --out $(GATESIM_BAD)/pole_se.v
	$(PYTHON) $(GATESIM_DIR)/chains.py $(GATESIM_BAD)/pole_se.v --module hce_pole \
	  --enable '$(GATESIM_POLE_ENABLE)' --report $(GATESIM_POLE_REPORT) --table $(GATESIM_BAD)/se_chains.txt
	$(GATESIM_VERILATOR) $(GATESIM_VFLAGS) --top-module shift_pole_tb \
	  --Mdir $(GATESIM_BAD)/obj -o ../vshift_pole_se \
	  $(GATESIM_MODELS) $(GATESIM_BAD)/pole_se.v $(GATESIM_POLE_BENCH) > $(GATESIM_BAD)/build.log 2>&1
	if $(GATESIM_BAD)/vshift_pole_se +chains=$(GATESIM_BAD)/se_chains.txt $(GATESIM_RUNFLAGS) \
	  > $(GATESIM_BAD)/se_run.log 2>&1; then cat $(GATESIM_BAD)/se_run.log; \
	  echo "shift-pole-bad: the simulation passed a flop without scan enable"; exit 1; fi
	cat $(GATESIM_BAD)/se_run.log
	@echo "shift-pole-bad: both bad netlists failed, as they must"

# Kit models in all three Vt, for the four-state runs
$(GATESIM_CELLS)/kit_cells.v: $(GATESIM_DIR)/kit_models.py $(GATESIM_MODEL_NETLISTS)
	mkdir -p $(GATESIM_CELLS)
	$(PYTHON) $< --models $(GATESIM_KIT_MODELS) --netlists $(GATESIM_MODEL_NETLISTS) \
	  --others hce_pole fakeram7_128x64 --out $@

GATESIM_KIT = $(GATESIM_CELLS)/kit_cells.v $(GATESIM_MEMORY)

# Single-cell check: the TAP's register cells against their Liberty
# function, with the Liberty-made models and with the kit's own
GATESIM_CELL := $(GATESIM_BUILD)/cell

cell-check: $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v $(GATESIM_CELLS)/kit_cells.v
	mkdir -p $(GATESIM_CELL)
	$(GATESIM_VERILATOR) $(GATESIM_VFLAGS) --top-module cell_tb --Mdir $(GATESIM_CELL)/obj_lib -o ../vcell_lib \
	  $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v $(GATESIM_DIR)/cell_tb.sv \
	  > $(GATESIM_CELL)/build_lib.log 2>&1 || { tail -20 $(GATESIM_CELL)/build_lib.log; exit 1; }
	@rc=0; \
	echo "cell-check: Liberty-made models, two states (Verilator)"; \
	$(GATESIM_CELL)/vcell_lib $(GATESIM_RUNFLAGS) > $(GATESIM_CELL)/lib.log 2>&1 || rc=1; \
	grep -E '^cell:|passed,' $(GATESIM_CELL)/lib.log; \
	echo "cell-check: kit models, four states"; \
	$(GATESIM_FOURSTATE) cell_tb $(GATESIM_CELLS)/kit_cells.v $(GATESIM_DIR)/cell_tb.sv \
	  > $(GATESIM_CELL)/kit.log 2>&1 || rc=1; \
	grep -E '^cell:|passed,' $(GATESIM_CELL)/kit.log; \
	exit $$rc

# Seen to fail: the Liberty-made DFFASRHQNx1 (RVT) with SETN and RESETN
# swapped must fail the single-cell check
cell-check-bad: $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v
	mkdir -p $(GATESIM_BAD)
	sed '/^module DFFASRHQNx1_ASAP7_75t_R(/,/^endmodule/{s/~SETN/~SWAPN/;s/~RESETN/~SETN/;s/~SWAPN/~RESETN/}' \
	  $(GATESIM_CELLS)/lib_cells.v > $(GATESIM_BAD)/lib_cells_swapped.v
	! cmp -s $(GATESIM_CELLS)/lib_cells.v $(GATESIM_BAD)/lib_cells_swapped.v
	$(GATESIM_VERILATOR) $(GATESIM_VFLAGS) --top-module cell_tb --Mdir $(GATESIM_BAD)/obj_cell -o ../vcell_swapped \
	  $(GATESIM_BAD)/lib_cells_swapped.v $(GATESIM_CELLS)/icg_cells.v $(GATESIM_DIR)/cell_tb.sv \
	  > $(GATESIM_BAD)/build_cell.log 2>&1 || { tail -20 $(GATESIM_BAD)/build_cell.log; exit 1; }
	@if $(GATESIM_BAD)/vcell_swapped $(GATESIM_RUNFLAGS) > $(GATESIM_BAD)/cell_swapped.log 2>&1; then \
	  grep -E '^cell:|passed,' $(GATESIM_BAD)/cell_swapped.log; \
	  echo "cell-check-bad: the swapped model passed"; exit 1; fi; \
	grep -E '^cell:|passed,' $(GATESIM_BAD)/cell_swapped.log; \
	grep -qE '^[0-9]+ passed, [1-9][0-9]* failed' $(GATESIM_BAD)/cell_swapped.log \
	  || { echo "cell-check-bad: the run ended without a verdict"; exit 1; }; \
	echo "cell-check-bad: the swapped model failed, as it must"

# Clock gates of the tck domain: SE must be constant, or scan enable
# reaches the TAP's own registers
tck-gates: $(GATESIM_TOP_NETLIST)
	$(PYTHON) $(GATESIM_DIR)/tck_gates.py $(GATESIM_TOP_NETLIST)

# Design description whose RTL files, bench files and BIST run the RTL and
# bench runs read (paths relative to HCE_ROOT); a patched copy may be named
GATESIM_DESIGN ?= $(HCE_ROOT)/design.json

# TAP test controls, four states: the RTL top, then the netlists.
# GATESIM_TAP_IDCODE (8 hexadecimal digits, empty by default): the IDCODE
# that the bench must read after trst_n; empty, the bench reads none.
GATESIM_RTL = $(addprefix $(HCE_ROOT)/,$(shell $(PYTHON) -c "import json; \
  print(' '.join(json.load(open('$(GATESIM_DESIGN)'))['files']))"))
GATESIM_RTL_MODELS = $(GATESIM_MEMORY) $(HCE_ROOT)/tb/models/asap7_cells.sv
GATESIM_TAP_BENCH = $(HCE_ROOT)/tb/hce_tb_pkg.sv $(HCE_ROOT)/tb/hce_tb_tap.sv $(GATESIM_DIR)/tap_top_tb.sv
GATESIM_TAP ?= $(GATESIM_BUILD)/tap
GATESIM_TAP_IDCODE ?=
GATESIM_TAP_ARGS = $(if $(GATESIM_TAP_IDCODE),+idcode=$(GATESIM_TAP_IDCODE))

tap-top: $(GATESIM_CELLS)/kit_cells.v $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST)
	mkdir -p $(GATESIM_TAP)
	@rc=0; \
	echo "tap-top: RTL top"; \
	$(GATESIM_FOURSTATE) tap_top_tb $(GATESIM_RTL) $(GATESIM_RTL_MODELS) $(GATESIM_TAP_BENCH) \
	  $(GATESIM_TAP_ARGS) > $(GATESIM_TAP)/rtl.log 2>&1 || rc=1; \
	grep -E '^tap_top:|passed,' $(GATESIM_TAP)/rtl.log; \
	echo "tap-top: $(GATESIM_TOP_NETLIST) with $(GATESIM_POLE_NETLIST)"; \
	$(GATESIM_FOURSTATE) tap_top_tb $(GATESIM_KIT) $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST) \
	  $(GATESIM_TAP_BENCH) $(GATESIM_TAP_ARGS) > $(GATESIM_TAP)/netlist.log 2>&1 || rc=1; \
	grep -E '^tap_top:|passed,' $(GATESIM_TAP)/netlist.log; \
	exit $$rc

# Four-state shift verdict: the bench's own. Memory accesses with unknown
# controls (the memory model's $error) are counted and their last time
# shown: the netlist starts from X and is never reset in shift, so they
# occur until the chains have been filled once.
define gatesim_shift_verdict
grep -E '^shift_' $(1) | grep -v ': cycle [0-9]'; \
grep -E 'FAIL' $(1) | head -n 16; \
grep -E 'passed,' $(1); \
echo "$(2): $$(grep -c 'unknown control with ce_in high' $(1)) memory accesses with unknown controls, last at \
$$(grep -A1 'unknown control with ce_in high' $(1) | grep -oP 'Time: \K[0-9]+' | tail -n 1 | grep . || echo none) ps"; \
grep -q '^shift_[a-z]*: PASS' $(1)
endef

# Shift runs in four states, kit models
GATESIM_POLE_BENCH_4S = $(GATESIM_DIR)/gatesim_pkg.sv $(GATESIM_DIR)/shift_pole_tb.sv
GATESIM_TOP_BENCH_4S = $(HCE_ROOT)/tb/hce_tb_pkg.sv $(HCE_ROOT)/tb/hce_tb_tap.sv \
  $(GATESIM_DIR)/gatesim_pkg.sv $(GATESIM_DIR)/shift_top_tb.sv
GATESIM_4S := $(GATESIM_BUILD)/fourstate

shift-pole-4s: $(GATESIM_POLE_CHAINS) $(GATESIM_CELLS)/kit_cells.v
	mkdir -p $(GATESIM_4S)
	@echo "shift-pole-4s: $(GATESIM_POLE_NETLIST)"
	@$(GATESIM_FOURSTATE) shift_pole_tb $(GATESIM_KIT) $(GATESIM_POLE_NETLIST) $(GATESIM_POLE_BENCH_4S) \
	  +chains=$(GATESIM_POLE_CHAINS) > $(GATESIM_4S)/shift_pole.log 2>&1; \
	$(call gatesim_shift_verdict,$(GATESIM_4S)/shift_pole.log,shift-pole-4s)

shift-top-4s: $(GATESIM_POLE_CHAINS) $(GATESIM_TOP_CHAINS) $(GATESIM_CELLS)/kit_cells.v
	mkdir -p $(GATESIM_4S)
	@echo "shift-top-4s: $(GATESIM_TOP_NETLIST) with $(GATESIM_POLE_NETLIST)"
	@$(GATESIM_FOURSTATE) shift_top_tb $(GATESIM_KIT) $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST) \
	  $(GATESIM_TOP_BENCH_4S) +top_chains=$(GATESIM_TOP_CHAINS) +pole_chains=$(GATESIM_POLE_CHAINS) \
	  > $(GATESIM_4S)/shift_top.log 2>&1; \
	$(call gatesim_shift_verdict,$(GATESIM_4S)/shift_top.log,shift-top-4s)

# Diagnosis: a copy of the top netlist with the tck clock gates' SE tied
# low. The TAP and shift benches on it tell whether that connection is the
# whole cause. Never a layout.
GATESIM_DIAG := $(GATESIM_BUILD)/diag

tap-top-diag: $(GATESIM_POLE_CHAINS) $(GATESIM_TOP_CHAINS) $(GATESIM_CELLS)/kit_cells.v
	mkdir -p $(GATESIM_DIAG)
	-$(PYTHON) $(GATESIM_DIR)/tck_gates.py $(GATESIM_TOP_NETLIST) --tie-low $(GATESIM_DIAG)/top_tck_se_low.v
	test -s $(GATESIM_DIAG)/top_tck_se_low.v
	$(PYTHON) $(GATESIM_DIR)/tck_gates.py $(GATESIM_DIAG)/top_tck_se_low.v | tail -n 1
	@rc=0; \
	echo "tap-top-diag: TAP bench on the copy"; \
	$(GATESIM_FOURSTATE) tap_top_tb $(GATESIM_KIT) $(GATESIM_POLE_NETLIST) $(GATESIM_DIAG)/top_tck_se_low.v \
	  $(GATESIM_TAP_BENCH) > $(GATESIM_DIAG)/tap.log 2>&1 || rc=1; \
	grep -E '^tap_top:|passed,' $(GATESIM_DIAG)/tap.log; \
	echo "tap-top-diag: shift bench on the copy"; \
	$(GATESIM_FOURSTATE) shift_top_tb $(GATESIM_KIT) $(GATESIM_POLE_NETLIST) $(GATESIM_DIAG)/top_tck_se_low.v \
	  $(GATESIM_TOP_BENCH_4S) +top_chains=$(GATESIM_TOP_CHAINS) +pole_chains=$(GATESIM_POLE_CHAINS) \
	  > $(GATESIM_DIAG)/shift_top.log 2>&1; \
	{ $(call gatesim_shift_verdict,$(GATESIM_DIAG)/shift_top.log,tap-top-diag); } || rc=1; \
	exit $$rc

# Memory BIST through the TAP on the netlists: the top bench's bist run,
# four states, kit models. Three runs: no fault; the planted fault of the
# bench's run list (design.json); and, seen to fail, a netlist copy whose
# memories read one bit stuck at 1 while the run expects no fault.
GATESIM_TB_FILES = $(addprefix $(HCE_ROOT)/,$(shell $(PYTHON) -c "import json; \
  print(' '.join(json.load(open('$(GATESIM_DESIGN)'))['bench']['files']))"))
GATESIM_BIST_ARGS = $(shell $(PYTHON) -c "import json; \
  print(*[a for a in json.load(open('$(GATESIM_DESIGN)'))['bench']['plusargs'] if '+test=bist' in a])")
GATESIM_TB_PKGS ?= $(HCE_ROOT)/rtl/hce_pkg.sv $(HCE_ROOT)/rtl/pole_pkg.sv
# Plusargs of the runs with no planted fault: the bench's own case folder
# (tests/cases) unless the design description's cases lie elsewhere
GATESIM_BIST_CLEAN_ARGS ?= +test=bist
GATESIM_BIST := $(GATESIM_BUILD)/bist
GATESIM_BAD_RAM  ?= u_mem.gen_bank[5].u_collar.u_ram
GATESIM_BAD_RAM_BIT ?= 7

# One bench run: $(call gatesim_bist_run,POLE_NETLIST,PLUSARGS,LOG)
define gatesim_bist_run
cd $(HCE_ROOT) && $(GATESIM_FOURSTATE) hce_tb $(GATESIM_KIT) $(1) $(GATESIM_TOP_NETLIST) $(GATESIM_TB_PKGS) \
  $(GATESIM_TB_FILES) $(2) +period_ns=1 > $(3) 2>&1; \
grep -E '^BIST|^FIGURE|^ERROR|^BENCH|^fakeram' $(3) | head -n 30
endef

bist-top: $(GATESIM_CELLS)/kit_cells.v $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST)
	mkdir -p $(GATESIM_BIST)
	@echo "bist-top: $(GATESIM_TOP_NETLIST) with $(GATESIM_POLE_NETLIST)"
	@passed=0; failed=0; \
	echo "bist-top: run 1, no fault"; \
	start=$$(date +%s); \
	$(call gatesim_bist_run,$(GATESIM_POLE_NETLIST),$(GATESIM_BIST_CLEAN_ARGS),$(GATESIM_BIST)/clean.log); \
	echo "bist-top: run 1 took $$(( $$(date +%s) - start )) s"; \
	if grep -q '^BENCH PASS' $(GATESIM_BIST)/clean.log && ! grep -q '^BENCH FAIL' $(GATESIM_BIST)/clean.log; then \
	  passed=$$((passed + 1)); echo "bist-top: no fault PASS"; else failed=$$((failed + 1)); echo "bist-top: no fault FAIL"; fi; \
	echo "bist-top: run 2, $(GATESIM_BIST_ARGS)"; \
	start=$$(date +%s); \
	$(call gatesim_bist_run,$(GATESIM_POLE_NETLIST),$(GATESIM_BIST_ARGS),$(GATESIM_BIST)/fault.log); \
	echo "bist-top: run 2 took $$(( $$(date +%s) - start )) s"; \
	if grep -q '^BENCH PASS' $(GATESIM_BIST)/fault.log && grep -q '^fakeram7_128x64: .*stuck at' $(GATESIM_BIST)/fault.log \
	  && grep -q '^BIST select 0: .*fail flags [01]*1[01]* ' $(GATESIM_BIST)/fault.log; then \
	  passed=$$((passed + 1)); echo "bist-top: planted fault PASS"; else failed=$$((failed + 1)); echo "bist-top: planted fault FAIL"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Seen to fail: every memory $(GATESIM_BAD_RAM) reads bit
# $(GATESIM_BAD_RAM_BIT) as 1, while the run expects no fault
bist-top-bad: $(GATESIM_CELLS)/kit_cells.v $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST)
	mkdir -p $(GATESIM_BAD)
	$(PYTHON) $(GATESIM_DIR)/break_netlist.py $(GATESIM_POLE_NETLIST) --mode ram \
	  --ram '$(GATESIM_BAD_RAM)' --bit $(GATESIM_BAD_RAM_BIT) --out $(GATESIM_BAD)/pole_ram.v
	@$(call gatesim_bist_run,$(GATESIM_BAD)/pole_ram.v,$(GATESIM_BIST_CLEAN_ARGS),$(GATESIM_BAD)/bist_ram.log); \
	if grep -q '^BENCH PASS' $(GATESIM_BAD)/bist_ram.log; then \
	  echo "bist-top-bad: the run passed a stuck memory bit"; exit 1; fi; \
	grep -qE '^ERROR at .*BIST select [0-9]: status' $(GATESIM_BAD)/bist_ram.log \
	  || { echo "bist-top-bad: the run ended without a BIST verdict"; exit 1; }; \
	echo "bist-top-bad: the run failed on the stuck bit, as it must"

# Reset X: after reset no control output is unknown, four states.
# reset_x_tb.sv, LEVEL "top" or "pole": the RTL first, then the netlist
# (the top with the partition netlist linked). Each run ends with
# "N passed, N failed"; a run without that line fails.
GATESIM_RESET_X := $(GATESIM_BUILD)/reset_x
GATESIM_RESET_X_BENCH := $(GATESIM_DIR)/reset_x_tb.sv
GATESIM_RESET_X_BAD_PORT ?= heat_valid
GATESIM_RESET_X_BAD_TOP_PORT ?= s_axi_bresp[1]

# One run: $(call gatesim_reset_x_run,LEVEL,FILES,LOG,LABEL). Sets sim to
# the simulator's exit status, and rc to 1 on a failure.
define gatesim_reset_x_run
echo "$(4)"; \
start=$$(date +%s); \
$(GATESIM_FOURSTATE) reset_x_tb -G 'LEVEL="$(1)"' $(2) $(GATESIM_RESET_X_BENCH) > $(3) 2>&1; \
sim=$$?; \
test $$sim -eq 0 || rc=1; \
grep -E '^reset_x:|passed,' $(3); \
grep -qE '^[0-9]+ passed, 0 failed' $(3) || rc=1; \
echo "$(4): simulator exit $$sim, $$(( $$(date +%s) - start )) s"
endef

# Verdict of a seen-to-fail run: $(call gatesim_reset_x_verdict,LOG,PORT).
# The simulator must have exited 1 and the bench named the output of PORT
# (its name without a bit index) as failed; else bad is set.
define gatesim_reset_x_verdict
port='$(2)'; \
if [ $$rc -eq 0 ] || [ $$sim -ne 1 ]; then echo "reset-x-bad: the run passed an unknown $$port"; bad=1; \
elif ! grep -qE "^reset_x: FAIL $${port%%[*}: first unknown at cycle [0-9]+" $(1); then \
  echo "reset-x-bad: the run did not fail on $$port"; bad=1; \
else echo "reset-x-bad: the run failed on $$port, as it must"; fi
endef

.PHONY: reset-x reset-x-top reset-x-pole reset-x-bad

reset-x-top: $(GATESIM_CELLS)/kit_cells.v $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST)
	mkdir -p $(GATESIM_RESET_X)
	@rc=0; \
	$(call gatesim_reset_x_run,top,$(GATESIM_RTL) $(GATESIM_RTL_MODELS),$(GATESIM_RESET_X)/top_rtl.log,reset-x-top: RTL top); \
	$(call gatesim_reset_x_run,top,$(GATESIM_KIT) $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST),\
	  $(GATESIM_RESET_X)/top_netlist.log,reset-x-top: $(GATESIM_TOP_NETLIST) with $(GATESIM_POLE_NETLIST)); \
	exit $$rc

reset-x-pole: $(GATESIM_CELLS)/kit_cells.v $(GATESIM_POLE_NETLIST)
	mkdir -p $(GATESIM_RESET_X)
	@rc=0; \
	$(call gatesim_reset_x_run,pole,$(GATESIM_RTL) $(GATESIM_RTL_MODELS),$(GATESIM_RESET_X)/pole_rtl.log,reset-x-pole: RTL partition); \
	$(call gatesim_reset_x_run,pole,$(GATESIM_KIT) $(GATESIM_POLE_NETLIST),\
	  $(GATESIM_RESET_X)/pole_netlist.log,reset-x-pole: $(GATESIM_POLE_NETLIST)); \
	exit $$rc

reset-x: reset-x-top reset-x-pole

# Seen to fail: two netlist copies, each with the register behind one
# control output taking its D from an undriven wire, so that it holds X
# after reset (its reset is cut with it): the partition's
# $(GATESIM_RESET_X_BAD_PORT) (partition run) and the top's
# $(GATESIM_RESET_X_BAD_TOP_PORT) (top run, good partition netlist). Each
# run must fail on that output.
reset-x-bad: $(GATESIM_CELLS)/kit_cells.v $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST)
	mkdir -p $(GATESIM_BAD)
	$(PYTHON) $(GATESIM_DIR)/break_netlist.py $(GATESIM_POLE_NETLIST) --mode xreg \
	  --port '$(GATESIM_RESET_X_BAD_PORT)' --out $(GATESIM_BAD)/pole_xreg.v
	$(PYTHON) $(GATESIM_DIR)/break_netlist.py $(GATESIM_TOP_NETLIST) --mode xreg \
	  --port '$(GATESIM_RESET_X_BAD_TOP_PORT)' --out $(GATESIM_BAD)/top_xreg.v
	@bad=0; \
	rc=0; \
	$(call gatesim_reset_x_run,pole,$(GATESIM_KIT) $(GATESIM_BAD)/pole_xreg.v,\
	  $(GATESIM_BAD)/reset_x_pole.log,reset-x-bad: $(GATESIM_BAD)/pole_xreg.v); \
	$(call gatesim_reset_x_verdict,$(GATESIM_BAD)/reset_x_pole.log,$(GATESIM_RESET_X_BAD_PORT)); \
	rc=0; \
	$(call gatesim_reset_x_run,top,$(GATESIM_KIT) $(GATESIM_POLE_NETLIST) $(GATESIM_BAD)/top_xreg.v,\
	  $(GATESIM_BAD)/reset_x_top.log,reset-x-bad: $(GATESIM_BAD)/top_xreg.v); \
	$(call gatesim_reset_x_verdict,$(GATESIM_BAD)/reset_x_top.log,$(GATESIM_RESET_X_BAD_TOP_PORT)); \
	test $$bad -eq 0 || exit 1; \
	echo "reset-x-bad: both runs failed on the unknown output, as they must"

# Gate-level scan shift and memory BIST runs
# Included by the root Makefile. Netlists come from the placed DEFs until
# the routed ones exist: set GATESIM_POLE_DEF and GATESIM_TOP_DEF (or the
# Verilog netlists themselves) to rerun on the final layouts.

HCE_ROOT  ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

GATESIM_DIR   := $(HCE_ROOT)/tests/gatesim
GATESIM_BUILD := $(HCE_ROOT)/build/gatesim
GATESIM_CELLS := $(GATESIM_BUILD)/cells

# Layouts and chain reports
GATESIM_POLE_DEF    ?= $(HCE_ROOT)/build/pole/hce_pole_place.def
GATESIM_TOP_DEF     ?= $(HCE_ROOT)/build/top/hce_top_place.def
GATESIM_POLE_REPORT ?= $(HCE_ROOT)/build/pole/orfs/results/asap7/hce_pole/base/scan_chains.txt
GATESIM_TOP_REPORT  ?= $(HCE_ROOT)/build/top/orfs/results/asap7/hce_top/base/scan_chains.txt
GATESIM_POLE_NETLIST ?= $(GATESIM_BUILD)/hce_pole_gate.v
GATESIM_TOP_NETLIST  ?= $(GATESIM_BUILD)/hce_top_gate.v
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

.PHONY: gatesim-cells shift-pole shift-top shift-pole-bad

# Cell models
$(GATESIM_CELLS)/lib_cells.v: $(GATESIM_DIR)/lib_models.tcl
	mkdir -p $(GATESIM_CELLS)
	GATESIM_LIBS="$(GATESIM_LIBS)" GATESIM_MODELS=$@ yosys -q -c $<

$(GATESIM_CELLS)/icg_cells.v: $(GATESIM_DIR)/icg_models.py $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST)
	mkdir -p $(GATESIM_CELLS)
	$(PYTHON) $< --libs $(foreach lib,$(GATESIM_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))) \
	  --netlists $(GATESIM_POLE_NETLIST) $(GATESIM_TOP_NETLIST) --out $@

gatesim-cells: $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v

GATESIM_MODELS = $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v $(GATESIM_MEMORY)

# Netlists from the layouts
$(GATESIM_BUILD)/hce_pole_gate.v: $(GATESIM_POLE_DEF) $(GATESIM_DIR)/def_to_verilog.tcl
	mkdir -p $(GATESIM_BUILD)
	GATESIM_LEFS="$(GATESIM_LEFS)" GATESIM_DEF=$< GATESIM_NETLIST=$@ \
	  openroad -exit -no_init $(GATESIM_DIR)/def_to_verilog.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(GATESIM_BUILD)/hce_top_gate.v: $(GATESIM_TOP_DEF) $(GATESIM_POLE_LEF) $(GATESIM_DIR)/def_to_verilog.tcl
	mkdir -p $(GATESIM_BUILD)
	GATESIM_LEFS="$(GATESIM_LEFS) $(GATESIM_POLE_LEF)" GATESIM_DEF=$< GATESIM_NETLIST=$@ \
	  openroad -exit -no_init $(GATESIM_DIR)/def_to_verilog.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Chain tables, traced from the netlists and compared with the reports
$(GATESIM_BUILD)/pole_chains.txt: $(GATESIM_POLE_NETLIST) $(GATESIM_DIR)/chains.py
	$(PYTHON) $(GATESIM_DIR)/chains.py $< --module hce_pole --enable '$(GATESIM_POLE_ENABLE)' \
	  --report $(GATESIM_POLE_REPORT) --table $@ || { rm -f $@; exit 1; }

$(GATESIM_BUILD)/top_chains.txt: $(GATESIM_TOP_NETLIST) $(GATESIM_DIR)/chains.py
	$(PYTHON) $(GATESIM_DIR)/chains.py $< --module hce_top --enable '$(GATESIM_TOP_ENABLE)' \
	  --report $(GATESIM_TOP_REPORT) --table $@ || { rm -f $@; exit 1; }

# Partition shift bench
GATESIM_POLE_BENCH = $(GATESIM_DIR)/gatesim_pkg.sv $(GATESIM_DIR)/shift_pole_tb.sv

$(GATESIM_BUILD)/shift_pole/vshift_pole: $(GATESIM_POLE_NETLIST) $(GATESIM_POLE_BENCH) $(GATESIM_CELLS)/lib_cells.v $(GATESIM_CELLS)/icg_cells.v
	mkdir -p $(GATESIM_BUILD)/shift_pole
	$(GATESIM_VERILATOR) $(GATESIM_VFLAGS) --top-module shift_pole_tb \
	  --Mdir $(GATESIM_BUILD)/shift_pole/obj -o ../vshift_pole \
	  $(GATESIM_MODELS) $(GATESIM_POLE_NETLIST) $(GATESIM_POLE_BENCH) \
	  > $(GATESIM_BUILD)/shift_pole/build.log 2>&1 || { tail -20 $(GATESIM_BUILD)/shift_pole/build.log; exit 1; }

shift-pole: $(GATESIM_BUILD)/pole_chains.txt $(GATESIM_BUILD)/shift_pole/vshift_pole
	@echo "shift-pole: $(GATESIM_POLE_NETLIST)"
	$(GATESIM_BUILD)/shift_pole/vshift_pole +chains=$(GATESIM_BUILD)/pole_chains.txt $(GATESIM_RUNFLAGS) \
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

shift-top: $(GATESIM_BUILD)/pole_chains.txt $(GATESIM_BUILD)/top_chains.txt $(GATESIM_BUILD)/shift_top/vshift_top
	@echo "shift-top: $(GATESIM_TOP_NETLIST) with $(GATESIM_POLE_NETLIST)"
	$(GATESIM_BUILD)/shift_top/vshift_top +top_chains=$(GATESIM_BUILD)/top_chains.txt \
	  +pole_chains=$(GATESIM_BUILD)/pole_chains.txt $(GATESIM_RUNFLAGS) \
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

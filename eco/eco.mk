# Revision 2 engineering change order: functional build and tests
# Applies the patches of eco/ to a copy of the frozen sources under
# build/eco/func/src and runs the patched model, cases, bench and mutants
# there. The repository's rtl/, model/, tb/, tests/ and design.json stay
# revision 1. The layout side of the change order (flow/eco.mk) keeps its
# own copy of the RTL in build/eco/src; no name or folder here is its.
# Include from the Makefile after HCE_ROOT and PYTHON are set:
#   include $(HCE_ROOT)/eco/eco.mk
# Needs: HCE_ROOT (repository root), PYTHON (python3). Optional:
# ECO_FUNC_JOBS and ECO_FUNC_THREADS (mutants: jobs side by side, and
# Verilator build threads of each; 4 x 1 = 4 threads: a build spends
# most of its time on one large C++ file, so jobs side by side gain most).
# See eco/README.rst.

ECO_FUNC_DIR := $(HCE_ROOT)/eco
ECO_FUNC_BUILD := $(HCE_ROOT)/build/eco/func
ECO_FUNC_SRC := $(ECO_FUNC_BUILD)/src
ECO_FUNC_DESIGN := $(ECO_FUNC_BUILD)/design.json
ECO_FUNC_JOBS ?= 4
ECO_FUNC_THREADS ?= 1

# Inputs of the copy: the frozen sources and the patches
ECO_FUNC_PATCHES := $(ECO_FUNC_DIR)/rtl.patch $(ECO_FUNC_DIR)/model.patch $(ECO_FUNC_DIR)/tb.patch
ECO_FUNC_INPUTS := $(wildcard $(HCE_ROOT)/rtl/*.sv $(HCE_ROOT)/model/*.py \
  $(HCE_ROOT)/model/*.rst $(HCE_ROOT)/tb/*.sv $(HCE_ROOT)/tb/*.sh \
  $(HCE_ROOT)/tb/*.rst $(HCE_ROOT)/tb/models/*.sv $(HCE_ROOT)/tests/cases/*.rst) \
  $(HCE_ROOT)/design.json $(ECO_FUNC_DIR)/eco_src.sh $(ECO_FUNC_DIR)/eco_design.py

.PHONY: eco-src eco-cases eco-model-test eco-bench eco-mutants

# Copy and patch; fails if a patch does not apply cleanly
$(ECO_FUNC_BUILD)/src.stamp: $(ECO_FUNC_PATCHES) $(ECO_FUNC_INPUTS)
	rm -f $(ECO_FUNC_BUILD)/cases.stamp
	sh $(ECO_FUNC_DIR)/eco_src.sh $(HCE_ROOT) $(ECO_FUNC_SRC) $(ECO_FUNC_DESIGN)

eco-src:
	rm -f $(ECO_FUNC_BUILD)/cases.stamp
	sh $(ECO_FUNC_DIR)/eco_src.sh $(HCE_ROOT) $(ECO_FUNC_SRC) $(ECO_FUNC_DESIGN)

# Patched cases, generated in the copy by the patched model
$(ECO_FUNC_BUILD)/cases.stamp: $(ECO_FUNC_BUILD)/src.stamp
	cd $(ECO_FUNC_SRC) && $(PYTHON) model/gen_cases.py
	touch $@

eco-cases: $(ECO_FUNC_BUILD)/src.stamp
	cd $(ECO_FUNC_SRC) && $(PYTHON) model/gen_cases.py
	touch $(ECO_FUNC_BUILD)/cases.stamp

# Patched model tests, on the copy's cases
eco-model-test: $(ECO_FUNC_BUILD)/cases.stamp
	cd $(ECO_FUNC_SRC) && $(PYTHON) model/test_model.py

# Patched bench: every run of the copy's design description, then the
# runs that the design description leaves out: the count to 65535
# (limit_count) and the base bench's added runs (BENCH_ADDED_RUNS)
eco-bench: $(ECO_FUNC_BUILD)/cases.stamp
	cd $(ECO_FUNC_SRC) && HCE_BENCH_OUT=$(ECO_FUNC_BUILD)/sim sh tb/run_bench.sh
	@status=0; \
	for run in limit_count $(BENCH_ADDED_RUNS); do \
	  sh $(ECO_FUNC_DIR)/bench_run.sh $(ECO_FUNC_SRC) $(ECO_FUNC_BUILD)/sim +test=$$run || status=1; \
	done; \
	exit $$status

# Mutants of the revision 2 RTL lines; fails if one survives
eco-mutants: $(ECO_FUNC_BUILD)/cases.stamp
	$(PYTHON) $(ECO_FUNC_DIR)/mutants.py $(ECO_FUNC_SRC) $(ECO_FUNC_BUILD)/mutants \
	  --jobs $(ECO_FUNC_JOBS) --threads $(ECO_FUNC_THREADS)

# tangerine-hce build

HCE_ROOT := $(CURDIR)
PYTHON ?= python3
SIGNOFF ?= signoff

include $(HCE_ROOT)/flow/flow.mk
include $(HCE_ROOT)/scripts/measure.mk
include $(HCE_ROOT)/scripts/flat.mk
include $(HCE_ROOT)/scripts/capture_ir.mk
include $(HCE_ROOT)/scripts/chain_order.mk

.PHONY: all test model-test cases sim front front-top front-pole early-pole early-top check-layout-pole check-layout-top \
  signoff signoff-pole signoff-top gatesim-record

all: test

# Reference model and its tests
model-test:
	$(PYTHON) model/test_model.py

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Bench in the simulator, every run
sim:
	sh tb/run_bench.sh

# Sign-off front end: lock, design, bench, coverage and mutants at each level
# front runs both levels side by side, seven jobs each, to keep CI short.
FRONT_JOBS ?= 7

front-top:
	$(SIGNOFF) run signoff/hce_top.toml --only lock,design,bench,coverage,mutants -j $(FRONT_JOBS) --out build/signoff/front-top

front-pole:
	$(SIGNOFF) run signoff/hce_pole.toml --only lock,design,bench,coverage,mutants -j $(FRONT_JOBS) --out build/signoff/front-pole

front:
	$(MAKE) --no-print-directory -j 2 front-top front-pole

# Early checks: constraints and taps before routing
early-pole: place-pole
	$(SIGNOFF) run signoff/hce_pole.toml --early build/pole/hce_pole_place.def --out build/signoff/early-pole

early-top: synth-top
	$(SIGNOFF) run signoff/hce_top.toml --early build/top/synth/hce_top.v --out build/signoff/early-top

# Floorplan and scan targets of the placed layouts
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram7_128x64.lef
CHECK_STAGE ?= place

check-layout-pole: place-pole
	CHECK_LEVEL=pole CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=build/pole/hce_pole_place.def \
	  CHECK_CONFIG=flow/pole/config.mk CHECK_LEFS="$(CHECK_CELL_LEFS)" \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl

check-layout-top: place-top
	CHECK_LEVEL=top CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=build/top/hce_top_place.def \
	  CHECK_CONFIG=flow/top/config.mk CHECK_LEFS="$(CHECK_CELL_LEFS) build/pole/abstract/hce_pole.lef" \
	  openroad -exit -no_init -no_splash scripts/check_layout.tcl

# Continuous integration: every check that runs on a landing, in order
CI_STEPS = model-test front flat-sta-icg place-pole check-layout-pole early-pole early-top \
  eq-pole shift-pole reset-x-pole

test:
	sh scripts/steps.sh $(CI_STEPS)

# Sign-off: every level from the committed files to GDS, the sign-off
# command on each level (the partition first, since the top's levels check
# reads its report), then the project's own scripts. Each step runs; the
# closing count names the failures, which are the next work.
SIGNOFF_OUT := build/signoff
# --record after a change that moves the recorded figures (runs/signoff.csv)
SIGNOFF_FLAGS ?=

signoff-pole: abstract-pole
	$(SIGNOFF) run signoff/hce_pole.toml -j $(HCE_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hce_pole

signoff-top: final-top
	$(SIGNOFF) run signoff/hce_top.toml -j $(HCE_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hce_top

SIGNOFF_STEPS = final-pole abstract-pole final-top report-final-pole report-final-top \
  signoff-pole signoff-top eq-pole \
  gatesim-record shift-pole-4s shift-top-4s tck-gates reset-x \
  measure-cells measure-chains measure-clock measure-growth capture-ir flat-sta-icg flat-sta \
  pictures-pole pictures-top handoff handoff-check abstract-check

signoff:
	sh scripts/steps.sh $(SIGNOFF_STEPS)

# Gate-level shift, TAP and BIST runs with their record (runs/gatesim.rst)
GATESIM_RUN ?= gatesim_3

gatesim-record:
	sh scripts/gatesim_record.sh $(GATESIM_RUN)

include $(HCE_ROOT)/tests/gatesim/gatesim.mk

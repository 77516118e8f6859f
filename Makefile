# tangerine-hce build

HCE_ROOT := $(CURDIR)
PYTHON ?= python3
SIGNOFF ?= signoff

include $(HCE_ROOT)/flow/flow.mk
include $(HCE_ROOT)/scripts/measure.mk

.PHONY: all test model-test cases sim front-top front-pole early-pole early-top check-layout ci signoff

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

# Sign-off front end: lock, design and bench at each level
front-top:
	$(SIGNOFF) run signoff/hce_top.toml --only lock,design,bench --out build/signoff/front-top

front-pole:
	$(SIGNOFF) run signoff/hce_pole.toml --only lock,design,bench --out build/signoff/front-pole

# Early checks: constraints and taps before routing
early-pole: place-pole
	$(SIGNOFF) run signoff/hce_pole.toml --early build/pole/hce_pole_place.def --out build/signoff/early-pole

early-top: synth-top
	$(SIGNOFF) run signoff/hce_top.toml --early build/top/synth/hce_top.v --out build/signoff/early-top

# Continuous integration: everything that runs on each landing
test: model-test front-top front-pole place-pole early-pole early-top

ci: test

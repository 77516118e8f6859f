# tangerine-hce build

HCE_ROOT := $(CURDIR)
PYTHON ?= python3
SIGNOFF ?= signoff

include $(HCE_ROOT)/flow/flow.mk
include $(HCE_ROOT)/flow/eco.mk
include $(HCE_ROOT)/scripts/measure.mk
include $(HCE_ROOT)/scripts/flat.mk
include $(HCE_ROOT)/scripts/capture_ir.mk
include $(HCE_ROOT)/scripts/power.mk
include $(HCE_ROOT)/scripts/chain_order.mk
include $(HCE_ROOT)/tests/formal/formal.mk
include $(HCE_ROOT)/tests/scan_en/scan_en.mk
include $(HCE_ROOT)/eco/eco.mk

.PHONY: all test model-test cases sim front front-top front-pole early-pole early-top check-layout-pole check-layout-top \
  signoff signoff-pole signoff-top signoff-eco eco-func gatesim-record

all: test

# Reference model and its tests
model-test:
	$(PYTHON) model/test_model.py

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Bench in the simulator: every run of the design description, then the
# runs that it leaves out (tb/README.rst, "Runs"); fails if any run fails
BENCH_ADDED_RUNS := cut_write scan_cycle

sim:
	sh tb/run_bench.sh
	@status=0; \
	for run in $(BENCH_ADDED_RUNS); do \
	  sh eco/bench_run.sh . build/sim +test=$$run || status=1; \
	done; \
	exit $$status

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

# Continuous integration: every check that runs on a landing, in two lanes
# side by side. The front end (the sign-off command's lock, design, bench,
# coverage and mutants at both levels) shares no file with the other steps,
# which run in turn in the second lane. The front end takes CI_FRONT_JOBS
# jobs a level (10 threads); the other lane at most 8 (the partition's
# placement), so both take 18 threads of the machine's 15 cores.
CI_LANE_FRONT = front
CI_LANE_REST  = model-test sim formal scan-en-mutant flat-sta-icg place-pole check-layout-pole early-pole early-top \
  eq-pole shift-pole reset-x-pole
CI_STEPS      = $(CI_LANE_FRONT) $(CI_LANE_REST)
CI_FRONT_JOBS := 5

# Both lanes, then the closing count of every step
test:
	@sh scripts/steps.sh --clear $(CI_STEPS)
	-@FRONT_JOBS=$(CI_FRONT_JOBS) sh scripts/steps.sh $(CI_LANE_FRONT) & \
	  sh scripts/steps.sh $(CI_LANE_REST); \
	  wait
	@sh scripts/steps.sh --count $(CI_STEPS)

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

# The change order's top (revision 2 on the routed 1.2 top): its layout
# (flow/eco.mk) and its patched design description (eco/eco.mk)
eco-func: eco-src eco-cases eco-model-test eco-bench

signoff-eco: eco-final $(ECO_FUNC_BUILD)/cases.stamp
	$(SIGNOFF) run signoff/hce_top_eco1.toml -j $(HCE_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hce_top_eco1

# Steps of make signoff, in two lanes that run side by side; each lane runs
# its steps in turn. Lane 1 holds the longest chain: both levels' sign-off
# runs, the ECO's, and the hand-off that reads all three. Lane 2 holds the
# flows that lane 1 waits for (the top's, the ECO's) early, and then every
# other step. A step first waits for the steps that it needs or follows
# (below) to have a result, in either lane; each of those stands earlier in
# its own lane, so that neither lane waits for a step that the other has
# still to reach.
SIGNOFF_LANE_1 = final-pole abstract-pole signoff-pole signoff-top signoff-eco \
  handoff handoff-check abstract-check
SIGNOFF_LANE_2 = eco-func final-top eco-final flat-sta-icg eq-pole report-final-pole pictures-pole \
  report-final-top flat-sta test-mode-bound shift-pole-4s shift-top-4s tck-gates reset-x \
  measure-cells measure-chains measure-clock measure-growth pictures-top \
  eco-equiv eco-scripts eco-mutants gatesim-record capture-ir eco-capture-ir \
  power-breakdown-pole power-breakdown-bad
SIGNOFF_STEPS = $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2)

# Two steps side by side, one a lane: a sign-off run (HCE_CORES threads)
# or a flow (8 threads) has at most one other step beside it. The other
# steps take 1 to 12 threads (flat-sta: three sessions of 4) and at most
# 15 GB (flat-sta; every other one 8 GB or less). Two steps so take at most
# 20 threads of the machine's 15 cores, and leave a sign-off run 32 GB of
# the machine's 47 GB. The sign-off runs, all in lane 1, never overlap.

# Each step's prerequisites among the steps, of two kinds:
# SIGNOFF_NEEDS_<step>: steps whose outputs the step builds on; it runs only
#   if they passed (else its make would build them again, side by side
#   with the other steps that need them), and is a failure otherwise.
# SIGNOFF_AFTER_<step>: steps whose outputs it reads, or whose build folder
#   it shares; it runs after them, whatever their result.
SIGNOFF_NEEDS_abstract-pole     := final-pole
SIGNOFF_NEEDS_signoff-pole      := abstract-pole
SIGNOFF_NEEDS_final-top         := abstract-pole
SIGNOFF_NEEDS_signoff-top       := final-top
SIGNOFF_AFTER_signoff-top       := signoff-pole
SIGNOFF_NEEDS_eq-pole           := final-pole
SIGNOFF_NEEDS_report-final-pole := final-pole
SIGNOFF_NEEDS_pictures-pole     := final-pole
SIGNOFF_NEEDS_report-final-top  := final-top
SIGNOFF_NEEDS_pictures-top      := final-top
# The final layouts of both levels, and the partition's abstract
SIGNOFF_NEEDS_flat-sta          := final-top
SIGNOFF_NEEDS_test-mode-bound   := final-top
SIGNOFF_AFTER_test-mode-bound   := flat-sta
SIGNOFF_NEEDS_measure-cells     := final-top
SIGNOFF_NEEDS_measure-chains    := final-top
SIGNOFF_NEEDS_measure-clock     := final-top
SIGNOFF_NEEDS_measure-growth    := final-top
# The gate-level steps share build/gatesim, so they run one after another
SIGNOFF_NEEDS_shift-pole-4s     := final-top
SIGNOFF_NEEDS_shift-top-4s      := final-top
SIGNOFF_AFTER_shift-top-4s      := shift-pole-4s
SIGNOFF_NEEDS_tck-gates         := final-top
SIGNOFF_AFTER_tck-gates         := shift-top-4s
SIGNOFF_NEEDS_reset-x           := final-top
SIGNOFF_AFTER_reset-x           := tck-gates
# The record names the layouts that each level's sign-off report read
SIGNOFF_NEEDS_gatesim-record    := final-top
SIGNOFF_AFTER_gatesim-record    := reset-x signoff-pole signoff-top
# capture-ir sums the sign-off runs' static drop; handoff takes the views
# of the partition, the 1.2 top and the ECO top from their sign-off runs,
# and runs a sign-off run again where its inputs changed, so it starts when
# no sign-off run is running
SIGNOFF_NEEDS_capture-ir        := final-top
SIGNOFF_AFTER_capture-ir        := signoff-pole signoff-top
SIGNOFF_NEEDS_handoff           := final-top
SIGNOFF_AFTER_handoff           := signoff-pole signoff-top signoff-eco
SIGNOFF_NEEDS_handoff-check     := handoff
SIGNOFF_NEEDS_abstract-check    := handoff
# The change order on the 1.2 top: its sign-off runs after the other two
SIGNOFF_NEEDS_eco-final         := final-top
SIGNOFF_NEEDS_eco-equiv         := eco-final
SIGNOFF_NEEDS_eco-mutants       := eco-func
SIGNOFF_NEEDS_signoff-eco       := eco-final eco-func
SIGNOFF_AFTER_signoff-eco       := signoff-pole signoff-top
# The project's scripts on the ECO database (scripts/eco_scripts.mk); the
# capture drop sums read the ECO's sign-off run
SIGNOFF_NEEDS_eco-scripts       := eco-final eco-func
SIGNOFF_NEEDS_eco-capture-ir    := eco-final
SIGNOFF_AFTER_eco-capture-ir    := signoff-pole signoff-eco eco-scripts

# The partition's power breakdown reads its sign-off run and final netlist
SIGNOFF_NEEDS_power-breakdown-pole := final-pole
SIGNOFF_AFTER_power-breakdown-pole := signoff-pole
SIGNOFF_NEEDS_power-breakdown-bad  := final-pole
SIGNOFF_AFTER_power-breakdown-bad  := signoff-pole

# One lane's commands: each step waits for its prerequisite steps, then
# runs if those it needs passed
signoff_needs = $(filter $(SIGNOFF_STEPS),$(SIGNOFF_NEEDS_$(1)))
signoff_after = $(filter $(SIGNOFF_STEPS),$(SIGNOFF_AFTER_$(1)))
signoff_lane = $(foreach step,$(1),\
  sh scripts/steps.sh --wait $(call signoff_needs,$(step)) $(call signoff_after,$(step)); \
  sh scripts/steps.sh --run $(step) $(call signoff_needs,$(step));)

# A step's prerequisites in its own lane must stand before it, or the lane
# would wait for itself. $(call signoff_misordered,LANE): each pair
# STEP-before-PREREQUISITE where the prerequisite comes later in the lane;
# make signoff stops before any run if there is one. Between the lanes:
# lane 1 waits only for the first three steps of lane 2, and those wait
# only for the first two of lane 1.
signoff_rest = $(wordlist 2,$(words $(1)),$(1))
signoff_misordered = $(if $(1),$(foreach before,$(call signoff_needs,$(firstword $(1))) \
  $(call signoff_after,$(firstword $(1))),$(if $(filter $(before),$(call signoff_rest,$(1))),\
  $(firstword $(1))-before-$(before))) $(call signoff_misordered,$(call signoff_rest,$(1))))
signoff_lane_check = $(strip $(call signoff_misordered,$(SIGNOFF_LANE_1)) $(call signoff_misordered,$(SIGNOFF_LANE_2)))

# Every step, both lanes side by side, then the closing count
signoff:
	@test -z "$(strip $(call signoff_lane_check))" || \
	  { echo "signoff: steps before their prerequisites in a lane: $(call signoff_lane_check)"; exit 1; }
	@sh scripts/steps.sh --clear $(SIGNOFF_STEPS)
	-@{ $(call signoff_lane,$(SIGNOFF_LANE_1)) } & \
	  { $(call signoff_lane,$(SIGNOFF_LANE_2)) } ; \
	  wait
	@sh scripts/steps.sh --count $(SIGNOFF_STEPS)

# Gate-level shift, TAP and BIST runs with their record (runs/gatesim.rst)
GATESIM_RUN ?= gatesim_3

gatesim-record:
	sh scripts/gatesim_record.sh $(GATESIM_RUN)

include $(HCE_ROOT)/tests/gatesim/gatesim.mk
include $(HCE_ROOT)/scripts/eco_scripts.mk

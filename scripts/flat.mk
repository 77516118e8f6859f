# Flat static timing of the engine across the hierarchy
#
# Reads both levels' final netlists and parasitics (flow results), the
# ASAP7 Liberty of each corner and the top's mode constraints. Runs
# scripts/flat_sta.tcl in OpenSTA, one mode and one corner a session,
# three sessions side by side with four threads each. Writes the logs,
# summaries and path reports to build/flat. flat-sta-bad and flat-sta-icg
# run the script on bad inputs and on its test case (tests/cases/flat_icg).

FLAT_BUILD     := $(HCE_ROOT)/build/flat
FLAT_STA_EXE   ?= sta
FLAT_THREADS   := 4
FLAT_PARALLEL  := 3
FLAT_STA       = $(FLAT_STA_EXE) -no_init -no_splash -threads $(FLAT_THREADS) -exit

# Specification, Clocks and modes: four modes; three corners of the kit.
# The flow's constraints (flow) hold no test control constant. OpenSTA
# drops the rising arc of an ASAP7 clock gate whose ENA or SE a constant
# holds at 1, so the script applies each mode's constants where they select
# the function and leaves the gates' ENA and SE free (its header says how).
FLAT_MODES     := func shift capture bist flow
FLAT_CORNERS   := slow typical fast
FLAT_SESSIONS  := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Final layouts of both levels
FLAT_TOP_RESULTS  := $(HCE_ROOT)/build/top/orfs/results/asap7/hce_top/base
FLAT_POLE_RESULTS := $(HCE_ROOT)/build/pole/orfs/results/asap7/hce_pole/base
FLAT_TOP_V        ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_POLE_V       ?= $(FLAT_POLE_RESULTS)/6_final.v
FLAT_POLE_SPEF    ?= $(FLAT_POLE_RESULTS)/6_final.spef

# ASAP7 Liberty per corner, named as in tools/tools.mk: slow SS, typical
# TT, fast FF, in LVT, RVT and SLVT; the memory has one view
FLAT_LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_PROCESS_slow    := SS
FLAT_PROCESS_typical := TT
FLAT_PROCESS_fast    := FF
flat_libs = $(foreach vt,LVT RVT SLVT,\
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(FLAT_LIB_DIR)/fakeram7_128x64.lib

# One session: $(call flat_session,MODE,CORNER,SDC,DIR,LOG,EXTRA_ENVIRONMENT)
# Arguments are stripped, since a continued call line brings leading blanks.
# The log keeps everything OpenSTA prints; the judged lines are shown.
define flat_session
mkdir -p $(strip $(4)); \
( FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_SDC=$(strip $(3)) FLAT_DIR=$(strip $(4)) \
  FLAT_LIBS='$(call flat_libs,$(FLAT_PROCESS_$(strip $(2))))' \
  FLAT_TOP_V=$(FLAT_TOP_V) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_POLE_V=$(FLAT_POLE_V) FLAT_POLE_SPEF=$(FLAT_POLE_SPEF) $(strip $(6)) \
  $(FLAT_STA) $(HCE_ROOT)/scripts/flat_sta.tcl; echo $$? > $(strip $(5)).rc ) > $(strip $(5)) 2>&1; \
grep -E '^flat_sta:|^[0-9]+ passed' $(strip $(5)); \
exit $$(cat $(strip $(5)).rc)
endef

.PHONY: flat-sta flat-sta-sessions flat-sta-bad flat-sta-icg hce-flat-force
hce-flat-force:

# Every mode and corner; all sessions run, then any miss fails the target
flat-sta:
	rm -f $(FLAT_BUILD)/*.log $(FLAT_BUILD)/*.log.rc
	-$(MAKE) --no-print-directory -k -j $(FLAT_PARALLEL) flat-sta-sessions
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  rc=$$(cat $(FLAT_BUILD)/$$session.log.rc 2>/dev/null || echo missing); \
	  echo "flat-sta: $$session exit $$rc"; \
	  if [ "$$rc" != 0 ]; then status=1; fi; \
	done; \
	exit $$status

flat-sta-sessions: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session).log)

$(FLAT_BUILD)/%.log: hce-flat-force
	@echo "flat-sta: session $*, log $@"
	@$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),\
	  $(HCE_ROOT)/constraints/hce_top_$(firstword $(subst _, ,$*)).sdc,$(FLAT_BUILD),$@)

# Bad inputs: each run must fail, on the item named
FLAT_BAD := $(FLAT_BUILD)/bad
# Partition instances with parasitics in the bad run: all but u_pole3
FLAT_BAD_SPEF_INSTANCES := u_pole0 u_pole1 u_pole2 u_pole4 u_pole5
# Core clock period of the bad constraints (ps), against 909 ps in func
FLAT_BAD_PERIOD := 600

# A run of the bad target must exit non-zero and print the named miss
# $(call flat_expect_fail,LOG,PATTERN)
define flat_expect_fail
@test "$$(cat $(1).rc)" != 0
@grep -q -E '$(2)' $(1)
@echo "$@: $(notdir $(1)) failed as it must: $$(grep -m 1 -E '$(2)' $(1))"
endef

flat-sta-bad:
	mkdir -p $(FLAT_BAD)
	@echo "flat-sta-bad: partition netlist missing"
	@-$(call flat_session,func,slow,$(HCE_ROOT)/constraints/hce_top_func.sdc,$(FLAT_BAD)/file,\
	  $(FLAT_BAD)/file.log,FLAT_POLE_V=$(FLAT_BAD)/absent.v)
	$(call flat_expect_fail,$(FLAT_BAD)/file.log,^flat_sta: FAIL file FLAT_POLE_V:)
	@echo "flat-sta-bad: u_pole3 read without its parasitics"
	@-$(call flat_session,func,slow,$(HCE_ROOT)/constraints/hce_top_func.sdc,$(FLAT_BAD)/spef,\
	  $(FLAT_BAD)/spef.log,FLAT_SPEF_INSTANCES='$(FLAT_BAD_SPEF_INSTANCES)')
	$(call flat_expect_fail,$(FLAT_BAD)/spef.log,^flat_sta: FAIL annotation u_pole3:)
	@echo "flat-sta-bad: func constraints with clk at $(FLAT_BAD_PERIOD) ps"
	sed 's/^set clk_period 909$$/set clk_period $(FLAT_BAD_PERIOD)/' \
	  $(HCE_ROOT)/constraints/hce_top_func.sdc > $(FLAT_BAD)/hce_top_func.sdc
	grep -q '^set clk_period $(FLAT_BAD_PERIOD)$$' $(FLAT_BAD)/hce_top_func.sdc
	cp $(HCE_ROOT)/constraints/hce_top_clocks.sdc $(HCE_ROOT)/constraints/hce_top_ports.sdc $(FLAT_BAD)/
	@-$(call flat_session,func,slow,$(FLAT_BAD)/hce_top_func.sdc,$(FLAT_BAD)/slack,$(FLAT_BAD)/slack.log,)
	$(call flat_expect_fail,$(FLAT_BAD)/slack.log,^flat_sta: FAIL setup:)
	@echo "flat-sta-bad: every bad run failed as it must"

# Test case: one clock gate whose ENA a constant holds at 1, with a flop
# behind it (tests/cases/flat_icg/README.rst). With the constants applied as
# written, the register clocks item must fail on the flop behind the gate;
# with the constants applied where they select the function, every item
# must pass and that flop must capture.
FLAT_ICG_CASE := $(HCE_ROOT)/tests/cases/flat_icg
FLAT_ICG      := $(FLAT_BUILD)/icg
FLAT_ICG_ENV  := FLAT_TOP_CELL=flat_icg FLAT_POLE_COUNT=0 \
  FLAT_TOP_V=$(FLAT_ICG_CASE)/flat_icg.v FLAT_TOP_SPEF=$(FLAT_ICG_CASE)/flat_icg.spef

flat-sta-icg:
	mkdir -p $(FLAT_ICG)
	@echo "flat-sta-icg: constants as written"
	@-$(call flat_session,icg,slow,$(FLAT_ICG_CASE)/flat_icg.sdc,$(FLAT_ICG)/sdc,\
	  $(FLAT_ICG)/sdc.log,$(FLAT_ICG_ENV) FLAT_CONSTANTS=sdc)
	$(call flat_expect_fail,$(FLAT_ICG)/sdc.log,^flat_sta: FAIL register clocks: .*u_capture/CLK rise)
	@echo "flat-sta-icg: constants where they select the function"
	@$(call flat_session,icg,slow,$(FLAT_ICG_CASE)/flat_icg.sdc,$(FLAT_ICG)/function,\
	  $(FLAT_ICG)/function.log,$(FLAT_ICG_ENV) FLAT_CONSTANTS=function)
	grep -q -E '^flat_sta: PASS register clocks: 2 register clock pins' $(FLAT_ICG)/function.log
	grep -q -E '^flat_sta: hold path [0-9]: .* u_launch -> u_capture,' $(FLAT_ICG)/function.log
	@echo "flat-sta-icg: the flop behind the gate is clocked and captures only with the constants moved"

# The test_mode bound (scripts/test_mode_bound.tcl): paths from the TAP's
# test_mode root to the 48 memories against TEST_MODE_SETTLE_PS, at the
# slow corner on the final layouts; then its bad input, a copy of the
# constraints beside a copy of hce_top.sv whose figure is TM_BAD_PS, below
# the paths' arrival, which must fail on the bound.
TM_BUILD  := $(FLAT_BUILD)/test_mode
TM_BAD    := $(TM_BUILD)/bad
TM_BAD_PS := 500

# $(call tm_session,SDC,LOG)
define tm_session
( TM_LIBS='$(call flat_libs,SS)' TM_SDC=$(1) \
  TM_TOP_V=$(FLAT_TOP_V) TM_TOP_SPEF=$(FLAT_TOP_SPEF) \
  TM_POLE_V=$(FLAT_POLE_V) TM_POLE_SPEF=$(FLAT_POLE_SPEF) \
  $(FLAT_STA) $(HCE_ROOT)/scripts/test_mode_bound.tcl; echo $$? > $(2).rc ) > $(2) 2>&1; \
grep -E '^test_mode_bound:' $(2)
endef

.PHONY: test-mode-bound
test-mode-bound:
	rm -rf $(TM_BUILD)
	mkdir -p $(TM_BAD)/constraints $(TM_BAD)/rtl
	@echo "test-mode-bound: the flow's constraints"
	@$(call tm_session,$(HCE_ROOT)/constraints/hce_top_flow.sdc,$(TM_BUILD)/bound.log)
	test "$$(cat $(TM_BUILD)/bound.log.rc)" = 0
	grep -q '^test_mode_bound: PASS$$' $(TM_BUILD)/bound.log
	@echo "test-mode-bound: bad input, the figure at $(TM_BAD_PS) ps"
	cp $(HCE_ROOT)/constraints/*.sdc $(TM_BAD)/constraints/
	sed 's/^\( *localparam longint TEST_MODE_SETTLE_PS = \)[0-9]*;/\1$(TM_BAD_PS);/' \
	  $(HCE_ROOT)/rtl/hce_top.sv > $(TM_BAD)/rtl/hce_top.sv
	grep -q 'TEST_MODE_SETTLE_PS = $(TM_BAD_PS);' $(TM_BAD)/rtl/hce_top.sv
	@-$(call tm_session,$(TM_BAD)/constraints/hce_top_flow.sdc,$(TM_BAD)/bound.log)
	test "$$(cat $(TM_BAD)/bound.log.rc)" != 0
	grep -q '^test_mode_bound: FAIL a path misses the bound' $(TM_BAD)/bound.log
	@echo "test-mode-bound: the bound holds, and the bad input failed as it must"

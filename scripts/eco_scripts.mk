# ECO 1 of the engine top: the project's own scripts on the ECO's layout
#
# Runs the checks that the release's top went through on the layout of
# ECO 1 (flow/eco.mk, make eco-final), with the partitions unchanged. Each
# target calls the script's own make target and overrides its input
# variables; nothing here repeats a script. Outputs lie under
# build/eco/scripts/, the hand-off's under build/handoff/hce_top_eco1/. No
# release output (build/gatesim, build/measure, build/flat, build/capture_ir,
# build/handoff/hce_pole, build/handoff/hce_top) is written.
#
# Include as the Makefile's last line, after flow/eco.mk, eco/eco.mk and
# tests/gatesim/gatesim.mk, whose variables it reads:
#   include $(HCE_ROOT)/scripts/eco_scripts.mk
#
# Targets that need no ECO sign-off run:
#   eco-eq           equivalence: the patched RTL against the patched
#                    synthesis, and that synthesis against the ECO's
#                    final netlist
#   eco-eq-bad       seen to fail: the release RTL against the patched
#                    synthesis
#   eco-shift-top    gate-level runs on the ECO's netlist: shift through
#                    every top chain (two and four states), the tck clock
#                    gates, the TAP with the revision 2 IDCODE (and seen to
#                    fail with revision 1's), BIST and its seen-to-fail run,
#                    and the four-state reset check of the top
#   eco-measure      cell shares and hold buffers, chain lengths, clocks
#   eco-flat-sta     flat timing, every mode and corner
#   eco-chain-order  the ECO's chain order, into the hand-off folder
#   eco-scripts      eco-eq, eco-eq-bad, eco-shift-top, eco-measure and
#                    eco-flat-sta, in turn
# Targets that need the ECO's sign-off run (build/signoff/hce_top_eco1, of
# signoff/hce_top_eco1.toml; make signoff-eco, never started from here):
#   eco-capture-ir   capture drop of both levels, and its sums with the
#                    sign-off runs' functional drop (the sums need the run)
#   eco-handoff      the ECO top's views with their manifest and check
#   eco-handoff-check the manifest alone
#   eco-scripts-after the three above, in turn
#
# Reads: build/eco/hce_top_eco1_final.def, .v, .spef and .gds;
# build/eco/orfs/results/asap7/hce_top/base/6_final.odb and scan_chains.txt;
# build/eco/synth/hce_top.v and hints/; build/eco/src/rtl (the patched RTL
# that eco-synth read); build/eco/func/design.json and src/ (the patched
# RTL, bench and cases of eco/eco.mk); the partition's final layout
# (build/pole) and abstract; the release top's bump feed points
# (build/top/orfs/results/asap7/hce_top/base/VDD.vsrc, VSS.vsrc); the
# sign-off runs build/signoff/hce_pole and build/signoff/hce_top_eco1.
# Writes: build/eco/scripts/ (logs/ holds each step's log),
# build/handoff/hce_top_eco1/.
# Threads: at most 6 at a time (flat timing: three sessions of 2; every
# other session 4 or fewer, one at a time: simulator builds, eqcheck, the
# measurement, capture and hand-off sessions).

ECO_SCRIPTS_OUT := $(ECO_BUILD)/scripts
ECO_SCRIPTS_LOGS := $(ECO_SCRIPTS_OUT)/logs

# The ECO's layout, as flow/eco.mk writes it
ECO_DEF   := $(ECO_BUILD)/$(ECO_NAME)_final.def
ECO_V     := $(ECO_BUILD)/$(ECO_NAME)_final.v
ECO_SPEF  := $(ECO_BUILD)/$(ECO_NAME)_final.spef
ECO_GDS   := $(ECO_BUILD)/$(ECO_NAME)_final.gds
ECO_ODB   := $(ECO_RESULTS)/6_final.odb
ECO_CHAIN_REPORT := $(ECO_RESULTS)/scan_chains.txt

# The specification, section TAP: IDCODE 0x2EC0_6001 in revision 2 (the
# ECO), 0x1EC0_6001 in revision 1 (the release), as the bench reads them
ECO_TAP_IDCODE      := 2EC06001
ECO_TAP_IDCODE_REV1 := 1EC06001

# A comma and a space, for lists written into job files
eco_comma := ,
eco_empty :=
eco_space := $(eco_empty) $(eco_empty)

# Thread counts of the steps
ECO_EQ_THREADS   := 4
ECO_FLAT_THREADS := 2
ECO_FLAT_PARALLEL := 3

# The ECO's sign-off run and its hand-off level (signoff/hce_top_eco1.toml)
ECO_LEVEL       := $(ECO_NAME)
ECO_DESIGN      := hce_top
ECO_SIGNOFF_RUN  = $(HANDOFF_RUNS)/$(ECO_LEVEL)

# ---------------------------------------------------------------------
# Step runner
# ---------------------------------------------------------------------

# $(call eco_step,STEP,TARGET,VARIABLES): make TARGET with the variables
# given, its output shown and kept in logs/STEP.log; a failure sets status
# to 1 and the next step still runs. One shell line with the steps after it.
define eco_step
echo "$(1): make $(2)"; \
mkdir -p $(ECO_SCRIPTS_LOGS); \
( $(MAKE) --no-print-directory -C $(HCE_ROOT) $(2) $(3); echo $$? > $(ECO_SCRIPTS_LOGS)/$(1).log.rc ) 2>&1 \
  | tee $(ECO_SCRIPTS_LOGS)/$(1).log; \
if [ "$$(cat $(ECO_SCRIPTS_LOGS)/$(1).log.rc)" = 0 ]; then echo "$(1): PASS"; \
else echo "$(1): FAIL (log $(ECO_SCRIPTS_LOGS)/$(1).log)"; status=1; fi;
endef

# $(call eco_step_must_fail,STEP,TARGET,VARIABLES,PATTERN): a seen-to-fail
# step: make TARGET must exit non-zero and its log hold PATTERN
define eco_step_must_fail
echo "$(1): make $(2), which must fail"; \
mkdir -p $(ECO_SCRIPTS_LOGS); \
( $(MAKE) --no-print-directory -C $(HCE_ROOT) $(2) $(3); echo $$? > $(ECO_SCRIPTS_LOGS)/$(1).log.rc ) 2>&1 \
  | tee $(ECO_SCRIPTS_LOGS)/$(1).log; \
if [ "$$(cat $(ECO_SCRIPTS_LOGS)/$(1).log.rc)" = 0 ]; then echo "$(1): FAIL, the run passed"; status=1; \
elif ! grep -q -i -E '$(4)' $(ECO_SCRIPTS_LOGS)/$(1).log; then echo "$(1): FAIL, failed without: $(4)"; status=1; \
else echo "$(1): PASS, failed as it must: $$(grep -m 1 -i -E '$(4)' $(ECO_SCRIPTS_LOGS)/$(1).log)"; fi;
endef

# $(call eco_need,FILE...): every file must exist and be non-empty
define eco_need
for file in $(1); do \
  test -s $$file || { echo "eco-scripts: missing $$file"; exit 1; }; \
done
endef

# ---------------------------------------------------------------------
# 1. Equivalence
# ---------------------------------------------------------------------
# Two proofs, both eqcheck, each of which must exit 0:
#  rtl     the patched RTL (build/eco/src/rtl, which eco-synth read)
#          against the patched synthesis, with that synthesis's hints, as
#          tools/equiv.sh's first proof does for the partition. The
#          partition is a box (its slow view); the scan outputs are left
#          out (the RTL ties them low). The synthesis has no scan, so no
#          constant is held.
#  layout  the patched synthesis against the ECO's final netlist:
#          tools/eco_equiv.tcl, the proof of flow/eco.mk's eco-equiv (the
#          scan enable held at 0 at its source pin, the scan outputs
#          left out), into build/eco/scripts/eq/layout.
# Sign-off's rtl and equiv checks of the ECO run read the same synthesis
# (signoff/hce_top_eco1.toml, [files] synth) against the patched RTL of
# build/eco/func (the same patch; eco-eq compares the two copies first).

ECO_EQ_DIR  := $(ECO_SCRIPTS_OUT)/eq
ECO_EQ_LIBS  = $(HCE_SYNTH_LIBS) $(POLE_ABSTRACT)/hce_pole_slow.lib
ECO_EQ_BUDGET_S := 3600

# $(call eco_eq_rtl_job,DIR): the job file of an RTL proof in DIR
define eco_eq_rtl_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/synth.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(ECO_DESIGN)'" \
  "verilog_design2_top: '$(ECO_DESIGN)'" \
  "liberty_files: [$(subst $(eco_space),$(eco_comma)$(eco_space),$(foreach lib,$(ECO_EQ_LIBS),'$(lib)'))]" \
  "clock: [$(subst $(eco_space),$(eco_comma)$(eco_space),$(foreach clock,$(ECO_CLOCKS),'$(clock)'))]" \
  "report_json: report.json" \
  "log_file: eq.log" \
  "threads: $(ECO_EQ_THREADS)" \
  "budget_wall_s: $(ECO_EQ_BUDGET_S)" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "hints: ['in/hints']" \
  "control_rule: off" > $(1)/job.yaml
endef

# $(call eco_eq_rtl,DIR,RTL): the reference of RTL, the synthesis without
# its scan outputs, the hints, the job, then eqcheck in DIR (its real
# folder, inputs one folder below); exits with eqcheck's code
define eco_eq_rtl
	rm -rf $(1)
	mkdir -p $(1)/in
	cd $(1) && $(HCE_SYNTH_EXE) ref --top $(ECO_DESIGN) $(foreach lib,$(ECO_EQ_LIBS),--lib $(lib)) \
	  --ignore-assertions --remove-port scan_out -o in/ref.v --findings in/findings.txt $(2)
	$(PYTHON) $(HCE_ROOT)/tools/drop_port.py $(ECO_DESIGN) scan_out $(ECO_NETLIST) $(1)/in/synth.v
	cp -R $(ECO_BUILD)/synth/hints $(1)/in/hints
	$(call eco_eq_rtl_job,$(1))
	cd $(1) && eqcheck --config job.yaml
endef

.PHONY: eco-eq eco-eq-copies eco-eq-rtl eco-eq-layout eco-eq-bad eco-eq-bad-run

# The two patched copies of the RTL are the same files
eco-eq-copies:
	@$(call eco_need,$(ECO_RTL) $(ECO_NETLIST) $(ECO_V))
	@for file in $(ECO_RTL); do \
	  twin=$(ECO_FUNC_SRC)/rtl/$$(basename $$file); \
	  cmp -s $$file $$twin || { echo "eco-eq: $$file differs from $$twin"; exit 1; }; \
	done
	@echo "eco-eq: the $(words $(ECO_RTL)) top RTL files of build/eco/src/rtl equal build/eco/func/src/rtl's"

eco-eq-rtl: eco-eq-copies
	@echo "eco-eq-rtl: patched RTL against the patched synthesis"
	$(call eco_eq_rtl,$(ECO_EQ_DIR)/rtl,$(ECO_RTL))

eco-eq-layout:
	@$(call eco_need,$(ECO_NETLIST) $(ECO_V))
	@echo "eco-eq-layout: patched synthesis against the ECO's final netlist"
	$(ECO_EQUIV_ENV) EQ_THREADS=$(ECO_EQ_THREADS) EQ_SYNTH=$(ECO_NETLIST) EQ_DIR=$(ECO_EQ_DIR)/layout \
	  tclsh $(HCE_ROOT)/tools/eco_equiv.tcl

# Both proofs run; either failing fails the target
eco-eq:
	@status=0; \
	$(call eco_step,eco-eq-rtl,eco-eq-rtl,) \
	$(call eco_step,eco-eq-layout,eco-eq-layout,) \
	exit $$status

# Seen to fail: the release RTL (rtl/) against the patched synthesis
eco-eq-bad:
	@echo "eco-eq-bad: release RTL against the patched synthesis, which must fail"
	mkdir -p $(ECO_EQ_DIR)
	@if $(MAKE) --no-print-directory eco-eq-bad-run > $(ECO_EQ_DIR)-bad.log 2>&1; then \
	  echo "eco-eq-bad: the release RTL passed as the ECO's"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(ECO_EQ_DIR)/bad/eq.log \
	  || { tail -n 20 $(ECO_EQ_DIR)-bad.log; echo "eco-eq-bad: failed without a verdict"; exit 1; }
	@echo "eco-eq-bad: $$(grep -m 1 'Verdict' $(ECO_EQ_DIR)/bad/eq.log | sed 's/.*Verdict/Verdict/')"
	@echo "eco-eq-bad: the release RTL differs from the patched synthesis, as it must"

eco-eq-bad-run:
	mkdir -p $(ECO_EQ_DIR)
	$(call eco_eq_rtl,$(ECO_EQ_DIR)/bad,$(TOP_RTL))

# ---------------------------------------------------------------------
# 2. Gate-level runs (tests/gatesim/gatesim.mk)
# ---------------------------------------------------------------------
# The ECO's top netlist comes from its final DEF (GATESIM_TOP_DEF), traced
# against the ECO's chain report; the partition's from its final DEF, as
# in the release. The RTL, bench and BIST run are those of the patched
# design description (build/eco/func/design.json), the bench packages the
# patched ones. The TAP bench reads the IDCODE (GATESIM_TAP_IDCODE).

ECO_GATESIM_BUILD := $(ECO_SCRIPTS_OUT)/gatesim
ECO_GATESIM_VARS = GATESIM_BUILD=$(ECO_GATESIM_BUILD) GATESIM_TOP_DEF=$(ECO_DEF) \
  GATESIM_TOP_REPORT=$(ECO_CHAIN_REPORT) GATESIM_DESIGN=$(ECO_FUNC_DESIGN) \
  GATESIM_TB_PKGS='$(ECO_FUNC_SRC)/rtl/hce_pkg.sv $(ECO_FUNC_SRC)/rtl/pole_pkg.sv' \
  GATESIM_TAP_IDCODE=$(ECO_TAP_IDCODE) \
  GATESIM_BIST_CLEAN_ARGS='+test=bist +cases=$(ECO_FUNC_SRC)/tests/cases'
# Seen to fail: revision 1's IDCODE expected of the ECO, logs apart; the
# netlist run must fail on the IDCODE item
ECO_GATESIM_REV1_VARS = $(ECO_GATESIM_VARS) GATESIM_TAP_IDCODE=$(ECO_TAP_IDCODE_REV1) \
  GATESIM_TAP=$(ECO_GATESIM_BUILD)/tap_rev1
ECO_TAP_REV1_MISS = ^tap_top: IDCODE after trst_n: 0x$(ECO_TAP_IDCODE)$(eco_comma) expected 0x$(ECO_TAP_IDCODE_REV1) FAIL

.PHONY: eco-shift-top
eco-shift-top:
	@$(call eco_need,$(ECO_DEF) $(ECO_CHAIN_REPORT) $(ECO_FUNC_DESIGN))
	@status=0; \
	$(call eco_step,eco-shift-top,shift-top,$(ECO_GATESIM_VARS)) \
	$(call eco_step,eco-shift-top-4s,shift-top-4s,$(ECO_GATESIM_VARS)) \
	$(call eco_step,eco-tck-gates,tck-gates,$(ECO_GATESIM_VARS)) \
	$(call eco_step,eco-tap-top,tap-top,$(ECO_GATESIM_VARS)) \
	$(call eco_step_must_fail,eco-tap-top-rev1,tap-top,$(ECO_GATESIM_REV1_VARS),$(ECO_TAP_REV1_MISS)) \
	$(call eco_step,eco-bist-top,bist-top,$(ECO_GATESIM_VARS)) \
	$(call eco_step,eco-bist-top-bad,bist-top-bad,$(ECO_GATESIM_VARS)) \
	$(call eco_step,eco-reset-x-top,reset-x-top,$(ECO_GATESIM_VARS)) \
	exit $$status

# ---------------------------------------------------------------------
# 3. Measurements (scripts/measure.mk)
# ---------------------------------------------------------------------
# The partition's final layout as in the release, the ECO's top with its
# extraction. Each target measures the partition first: its chain lengths
# and clock latency are the top's reference.

ECO_MEASURE_VARS = MEASURE_BUILD=$(ECO_SCRIPTS_OUT)/measure MEASURE_TOP_DEF=$(ECO_DEF) \
  MEASURE_TOP_SPEF=$(ECO_SPEF)

.PHONY: eco-measure
eco-measure:
	@$(call eco_need,$(ECO_DEF) $(ECO_SPEF))
	@status=0; \
	$(call eco_step,eco-measure-cells,measure-cells,$(ECO_MEASURE_VARS)) \
	$(call eco_step,eco-measure-chains,measure-chains,$(ECO_MEASURE_VARS)) \
	$(call eco_step,eco-measure-clock,measure-clock,$(ECO_MEASURE_VARS)) \
	exit $$status

# ---------------------------------------------------------------------
# 4. Flat timing (scripts/flat.mk) and capture drop (scripts/capture_ir.mk)
# ---------------------------------------------------------------------
# Flat timing: the ECO's top netlist and extraction with the partitions'
# final netlists and extraction, every mode and corner; three sessions of
# two threads side by side. The closing table is each session's first
# summary line (worst setup and hold slack, TNS).

ECO_FLAT_BUILD := $(ECO_SCRIPTS_OUT)/flat
ECO_FLAT_VARS = FLAT_BUILD=$(ECO_FLAT_BUILD) FLAT_TOP_V=$(ECO_V) FLAT_TOP_SPEF=$(ECO_SPEF) \
  FLAT_THREADS=$(ECO_FLAT_THREADS) FLAT_PARALLEL=$(ECO_FLAT_PARALLEL)

.PHONY: eco-flat-sta
eco-flat-sta:
	@$(call eco_need,$(ECO_V) $(ECO_SPEF))
	@status=0; \
	$(call eco_step,eco-flat-sta,flat-sta,$(ECO_FLAT_VARS)) \
	for session in $(FLAT_SESSIONS); do \
	  head -n 1 $(ECO_FLAT_BUILD)/$$session.summary 2>/dev/null || echo "$$session: no summary"; \
	done; \
	exit $$status

# Capture drop: the partition as in the release; the ECO's top database
# and extraction, fed at the release top's bumps (the ECO keeps the 1.2
# floorplan, power grid and bumps: signoff/hce_top_eco1.toml reads the
# bump feed points that the 1.2 floorplan wrote); the sums with the
# partition's and the ECO's sign-off ir folders.

ECO_CAPTURE_VARS = CAPTURE_BUILD=$(ECO_SCRIPTS_OUT)/capture_ir CAPTURE_TOP_DB=$(ECO_ODB) \
  CAPTURE_TOP_SPEF=$(ECO_SPEF) CAPTURE_TOP_VSRC_DIR=$(TOP_RESULTS) \
  CAPTURE_SIGNOFF_TOP_IR=$(ECO_SIGNOFF_RUN)/ir

.PHONY: eco-capture-ir
eco-capture-ir:
	@$(call eco_need,$(ECO_ODB) $(ECO_SPEF) $(TOP_RESULTS)/VDD.vsrc $(TOP_RESULTS)/VSS.vsrc)
	@test -d $(ECO_SIGNOFF_RUN)/ir || echo "eco-capture-ir: no $(ECO_SIGNOFF_RUN)/ir: the sums fail until the ECO's sign-off run has run"
	@status=0; \
	$(call eco_step,eco-capture-ir,capture-ir,$(ECO_CAPTURE_VARS)) \
	exit $$status

# ---------------------------------------------------------------------
# 5. Hand-off (flow/handoff.mk) of the ECO top, level hce_top_eco1
# ---------------------------------------------------------------------
# The level beside the release's: its views carry the design's name
# (hce_top.gds, hce_top_slow.lib and so on) in build/handoff/hce_top_eco1;
# its manifest names the partition's run and the ECO's. The views are
# written as the release top's are: the timing views from the DEF that
# sign-off read, its extraction of each corner and the flow constraints,
# in sessions of the ECO top's flow settings (work folder under
# build/eco/scripts). The partition's sign-off run must be current (make
# handoff runs it again first where it is stale); the ECO's run is run
# again here (make signoff-eco) where it is missing or stale, as make
# handoff does for the release's levels. make handoff and make
# handoff-check end with eco-handoff and eco-handoff-check
# (HANDOFF_MORE_TARGETS, HANDOFF_MORE_CHECK_TARGETS).

HANDOFF_DESIGN_$(ECO_LEVEL)     := $(ECO_DESIGN)
HANDOFF_RUN_LEVELS_$(ECO_LEVEL) := hce_pole $(ECO_LEVEL)
HANDOFF_DEF_$(ECO_LEVEL)        := $(ECO_DEF)
HANDOFF_GDS_$(ECO_LEVEL)        := $(ECO_GDS)
HANDOFF_FLOW_SDC_$(ECO_LEVEL)   := $(TOP_SDC)
HANDOFF_STAGE_$(ECO_LEVEL)      := $(ECO_SCRIPTS_OUT)/handoff
HANDOFF_LEF_$(ECO_LEVEL)        :=
HANDOFF_ORFS_$(ECO_LEVEL)        = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HCE_ROOT)/flow/top/config.mk WORK_HOME=$(ECO_SCRIPTS_OUT)/handoff_orfs \
  OPENROAD_EXE=$(HCE_PNR_EXE) DONT_USE_CELLS='$(HCE_TOP_FLOW_DONT_USE)' \
  HCE_TOP_NETLIST=$(ECO_NETLIST) HCE_TOP_SDC=$(TOP_SDC) HCE_POLE_ABSTRACT=$(POLE_ABSTRACT)

# The chain order, written into the folder before the views, and kept
# there by the hand-off with this target named as its origin
HANDOFF_KEEP_eco-chain-order := chain_order.txt
ECO_CHAIN_VARS = CHAIN_TOP_DEF=$(ECO_DEF) CHAIN_TOP_OUT=$(HANDOFF)/$(ECO_LEVEL)/chain_order.txt \
  CHAIN_GENERATOR='make eco-chain-order'

.PHONY: eco-chain-order eco-handoff eco-handoff-current eco-handoff-check

eco-chain-order:
	@$(call eco_need,$(ECO_DEF))
	$(MAKE) --no-print-directory -C $(HCE_ROOT) chain-order-top $(ECO_CHAIN_VARS)

# Both sign-off runs must have read the layouts, constraints and RTL as
# they are now: the partition's is checked; the ECO's is run again where
# it is missing or stale, and checked after
eco-handoff-current:
	$(HANDOFF_CHECK) current --level hce_pole --run $(HANDOFF_RUNS)/hce_pole
	@$(HANDOFF_CHECK) current --level $(ECO_LEVEL) --run $(ECO_SIGNOFF_RUN) \
	  --design $(ECO_LEVEL)=$(ECO_DESIGN) || { \
	  echo "eco-handoff: the ECO's sign-off run $(ECO_SIGNOFF_RUN) is missing or stale; make signoff-eco"; \
	  $(MAKE) --no-print-directory -C $(HCE_ROOT) signoff-eco; }
	$(HANDOFF_CHECK) current --level $(ECO_LEVEL) --run $(ECO_SIGNOFF_RUN) --design $(ECO_LEVEL)=$(ECO_DESIGN)

# In order: runs current, chain order, views, manifest and its check
eco-handoff: HANDOFF_KEEP_TARGETS := eco-chain-order
eco-handoff:
	$(MAKE) --no-print-directory -C $(HCE_ROOT) eco-handoff-current
	$(MAKE) --no-print-directory -C $(HCE_ROOT) eco-chain-order
	$(call hce_handoff_level,$(ECO_LEVEL))

eco-handoff-check:
	$(HANDOFF_CHECK) check --folder $(HANDOFF)/$(ECO_LEVEL) $(call hce_handoff_run_args,$(ECO_LEVEL))

# make handoff and make handoff-check (flow/handoff.mk) take the ECO top's
# folder too: release 1.3 hands off the ECO top with the 1.2 partition
HANDOFF_MORE_TARGETS       := eco-handoff
HANDOFF_MORE_CHECK_TARGETS := eco-handoff-check

# ---------------------------------------------------------------------
# 6. Everything, in turn
# ---------------------------------------------------------------------

.PHONY: eco-scripts eco-scripts-after

# The targets that need no ECO sign-off run; each runs, then the count
ECO_SCRIPTS_STEPS := eco-eq eco-eq-bad eco-shift-top eco-measure eco-flat-sta

eco-scripts:
	@status=0; \
	$(foreach step,$(ECO_SCRIPTS_STEPS),$(call eco_step,$(step)-all,$(step),)) \
	for step in $(ECO_SCRIPTS_STEPS); do \
	  echo "eco-scripts: $$step exit $$(cat $(ECO_SCRIPTS_LOGS)/$$step-all.log.rc)"; \
	done; \
	exit $$status

# The targets that read the ECO's sign-off run
ECO_SCRIPTS_AFTER_STEPS := eco-capture-ir eco-handoff eco-handoff-check

eco-scripts-after:
	@status=0; \
	$(foreach step,$(ECO_SCRIPTS_AFTER_STEPS),$(call eco_step,$(step)-all,$(step),)) \
	for step in $(ECO_SCRIPTS_AFTER_STEPS); do \
	  echo "eco-scripts-after: $$step exit $$(cat $(ECO_SCRIPTS_LOGS)/$$step-all.log.rc)"; \
	done; \
	exit $$status

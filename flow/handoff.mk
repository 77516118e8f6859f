# Hand-off views for chip integration
#
# Reads, for each level, what its last whole sign-off run read or wrote:
# the DEF and GDS named under [files] in signoff/<level>.toml, the run's
# netlist of that DEF (build/signoff/<level>/layout/final.v) and its own
# extraction of each corner (parasitics/SS.spef, TT.spef, FF.spef); the
# partition's abstract LEF, which the top's sign-off run read; and the
# mode constraints and the flow constraints (judged against the commit).
# Writes build/handoff/<level>/:
#   <level>.gds            the GDS that sign-off read
#   <level>.lef            hce_pole: its abstract; hce_top: its outline,
#                          written from the DEF that sign-off read
#   <level>_<corner>.lib   one timing view per corner, each written in a
#                          session of its own by flow/scripts/abstract.tcl
#                          from that DEF, sign-off's parasitics of the
#                          corner and the flow constraints without port
#                          drivers (no set_driving_cell)
#   <level>_<corner>_datapath.lib
#                          hce_pole only: the data-path view of the corner,
#                          written the same way with the clock ideal (zero
#                          latency), for the bounds that ignore clock
#                          latency (set_max_delay -ignore_clock_latency)
#   <level>.v              sign-off's netlist of that DEF
#   <level>_<corner>.spef  sign-off's extraction of the corner
#   sdc/                   the mode constraints and the files they source
#   MANIFEST.sha256        each file's sha256 and the sha256 of the
#                          database, netlist and parasitics it came from
# and checks each folder against the sign-off runs (scripts/handoff_check.py).
# A sign-off run whose recorded layout, constraint or RTL inputs differ from
# the files now is run again first (the top's after the partition's).
#
# Targets: handoff (with the levels of HANDOFF_MORE_TARGETS after, the ECO
# top's in release 1.3); handoff-check (the manifests alone, those of
# HANDOFF_MORE_CHECK_TARGETS too); handoff-check-bad
# (the check seen to fail on bad folders); abstract-check (the partition's
# abstract against the partition: timing and LEF); abstract-check-bad and
# lef-gds-check-bad (those checks seen to fail). runs/handoff.rst has the
# results.

HANDOFF          := $(HCE_ROOT)/build/handoff
HANDOFF_RUNS     := $(HCE_ROOT)/build/signoff
HANDOFF_LEVELS   := hce_pole hce_top
HANDOFF_MODES    := func shift capture bist
HANDOFF_CORNERS  := slow typical fast
# Threads of each view session; sessions run one at a time
HANDOFF_THREADS  := 4
HANDOFF_PYTHON   ?= python3
# Levels whose folder also holds the data-path views: the partition, which
# the top's constraints cross with latency-free bounds (tck to clk, clk to
# tck)
HANDOFF_DATAPATH_LEVELS := hce_pole
HANDOFF_CHECK     = $(HANDOFF_PYTHON) $(HCE_ROOT)/scripts/handoff_check.py --root $(HCE_ROOT) \
  $(foreach level,$(HANDOFF_DATAPATH_LEVELS),--datapath-level $(level))
HANDOFF_RUN_ARGS  = $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(HANDOFF_RUNS)/$(level))

# A level beside the release's (an ECO level, never part of make handoff)
# may set HANDOFF_DESIGN_<level>, its design (top module) where the level
# is named otherwise, and HANDOFF_RUN_LEVELS_<level>, the sign-off runs
# that its manifest names (default HANDOFF_LEVELS). Unset for the release's
# levels, so their commands are as before.
# $(call hce_handoff_design,LEVEL): the name that the level's views carry
hce_handoff_design = $(or $(HANDOFF_DESIGN_$(1)),$(1))
# $(call hce_handoff_run_args,LEVEL): the runs of the level's manifest
hce_handoff_run_args = $(foreach level,$(or $(HANDOFF_RUN_LEVELS_$(1)),$(HANDOFF_LEVELS)),\
  --run $(level)=$(HANDOFF_RUNS)/$(level)$(if $(HANDOFF_DESIGN_$(level)), --design $(level)=$(HANDOFF_DESIGN_$(level))))

# Sign-off's corner names: slow SS, typical TT, fast FF
HANDOFF_SIGNOFF_slow    := SS
HANDOFF_SIGNOFF_typical := TT
HANDOFF_SIGNOFF_fast    := FF

# Levels beside the release's levels (an ECO top): make handoff runs
# HANDOFF_MORE_TARGETS after its own levels, each of which writes and checks
# one more folder, and make handoff-check runs HANDOFF_MORE_CHECK_TARGETS.
# Empty here; scripts/eco_scripts.mk names the ECO top's targets.
HANDOFF_MORE_TARGETS       ?=
HANDOFF_MORE_CHECK_TARGETS ?=

# Files of the folder that other targets write before the views; kept, and
# listed in the manifest with the target that wrote them
HANDOFF_KEEP_TARGETS := chain-order
HANDOFF_KEEP_chain-order := chain_order.txt

# Partition: files as signoff/hce_pole.toml names them; the LEF is the
# abstract that the top was built and signed off with
HANDOFF_DEF_hce_pole    := $(POLE_BUILD)/hce_pole_final.def
HANDOFF_GDS_hce_pole    := $(POLE_BUILD)/hce_pole_final.gds
HANDOFF_FLOW_SDC_hce_pole := $(POLE_SDC)
HANDOFF_STAGE_hce_pole  := $(POLE_BUILD)/handoff
HANDOFF_ORFS_hce_pole    = $(POLE_ORFS)
HANDOFF_LEF_hce_pole    := $(POLE_ABSTRACT)/hce_pole.lef
HANDOFF_ODB_hce_pole    := $(POLE_RESULTS)/6_final.odb
HANDOFF_SIGNOFF_TARGET_hce_pole := signoff-pole

# Top: files as signoff/hce_top.toml names them; the LEF is written here
HANDOFF_DEF_hce_top     := $(TOP_BUILD)/hce_top_final.def
HANDOFF_GDS_hce_top     := $(TOP_BUILD)/hce_top_final.gds
HANDOFF_FLOW_SDC_hce_top := $(TOP_SDC)
HANDOFF_STAGE_hce_top   := $(TOP_BUILD)/handoff
HANDOFF_ORFS_hce_top     = $(TOP_ORFS)
HANDOFF_LEF_hce_top     :=
HANDOFF_SIGNOFF_TARGET_hce_top := signoff-top

.PHONY: handoff handoff-signoff handoff-check handoff-check-bad

# $(call hce_handoff_session,LEVEL,CORNER): one timing view, in a session of
# its own, and sign-off's parasitics of that corner. ORFS's run target pipes
# through tee, so the view and the record are tested afterwards.
define hce_handoff_session
	HCE_ABSTRACT_DEF=$(HANDOFF_DEF_$(1)) \
	HCE_ABSTRACT_SPEF=$(HANDOFF_RUNS)/$(1)/parasitics/$(HANDOFF_SIGNOFF_$(2)).spef \
	HCE_ABSTRACT_SDC=$(HANDOFF_STAGE_$(1))/abstract.sdc \
	HCE_ABSTRACT_DIR=$(HANDOFF_STAGE_$(1))/views \
	HCE_ABSTRACT_CORNER=$(2) \
	HCE_ABSTRACT_LEF=$(if $(and $(filter slow,$(2)),$(if $(HANDOFF_LEF_$(1)),,write)),$(HANDOFF_STAGE_$(1))/views/$(call hce_handoff_design,$(1)).lef) \
	HCE_ABSTRACT_RECORD=$(HANDOFF_STAGE_$(1))/$(1)_$(2).record \
	$(HANDOFF_ORFS_$(1)) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(2)
	test -s $(HANDOFF_STAGE_$(1))/views/$(call hce_handoff_design,$(1))_$(2).lib
	test -s $(HANDOFF_STAGE_$(1))/$(1)_$(2).record
	cp $(HANDOFF_RUNS)/$(1)/parasitics/$(HANDOFF_SIGNOFF_$(2)).spef $(HANDOFF_STAGE_$(1))/views/$(call hce_handoff_design,$(1))_$(2).spef

endef

# $(call hce_handoff_datapath_session,LEVEL,CORNER): the data-path view of
# one corner, in a session of its own, from the same DEF, parasitics and
# constraints as the normal view, with the clock ideal; no LEF
define hce_handoff_datapath_session
	HCE_ABSTRACT_DEF=$(HANDOFF_DEF_$(1)) \
	HCE_ABSTRACT_SPEF=$(HANDOFF_RUNS)/$(1)/parasitics/$(HANDOFF_SIGNOFF_$(2)).spef \
	HCE_ABSTRACT_SDC=$(HANDOFF_STAGE_$(1))/abstract.sdc \
	HCE_ABSTRACT_DIR=$(HANDOFF_STAGE_$(1))/views \
	HCE_ABSTRACT_CORNER=$(2) \
	HCE_ABSTRACT_CLOCK=ideal \
	HCE_ABSTRACT_LEF= \
	HCE_ABSTRACT_RECORD=$(HANDOFF_STAGE_$(1))/$(1)_$(2)_datapath.record \
	$(HANDOFF_ORFS_$(1)) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(2)_datapath
	test -s $(HANDOFF_STAGE_$(1))/views/$(call hce_handoff_design,$(1))_$(2)_datapath.lib
	test -s $(HANDOFF_STAGE_$(1))/$(1)_$(2)_datapath.record

endef

# $(call hce_handoff_datapath_views,LEVEL): the data-path sessions of every
# corner, for a level of HANDOFF_DATAPATH_LEVELS; nothing for another
hce_handoff_datapath_views = $(if $(filter $(1),$(HANDOFF_DATAPATH_LEVELS)),$(foreach \
  corner,$(HANDOFF_CORNERS),$(call hce_handoff_datapath_session,$(1),$(corner))))

# $(call hce_handoff_datapath_written,LEVEL,CORNER): the manifest's
# declaration of a data-path view and its session record
hce_handoff_datapath_written = $(if $(filter $(1),$(HANDOFF_DATAPATH_LEVELS)),--written \
  $(call hce_handoff_design,$(1))_$(2)_datapath.lib=$(HANDOFF_STAGE_$(1))/$(1)_$(2)_datapath.record)

# $(call hce_handoff_write,LEVEL,FOLDER,EXTRA): the manifest of a folder;
# EXTRA may declare more files, or declare a view's origin anew
define hce_handoff_write
$(HANDOFF_CHECK) write --level $(1) --folder $(2) $(call hce_handoff_run_args,$(1)) \
	  --database $(HANDOFF_DEF_$(1)) --sdc-from $(HCE_ROOT)/constraints \
	  --copy $(call hce_handoff_design,$(1)).gds=$(HANDOFF_GDS_$(1)) \
	  --copy $(call hce_handoff_design,$(1)).v=$(HANDOFF_RUNS)/$(1)/layout/final.v \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    --copy $(call hce_handoff_design,$(1))_$(corner).spef=$(HANDOFF_RUNS)/$(1)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef \
	    --written $(call hce_handoff_design,$(1))_$(corner).lib=$(HANDOFF_STAGE_$(1))/$(1)_$(corner).record \
	    $(call hce_handoff_datapath_written,$(1),$(corner))) \
	  $(if $(HANDOFF_LEF_$(1)),--copy $(call hce_handoff_design,$(1)).lef=$(HANDOFF_LEF_$(1)) --flow-database $(HANDOFF_ODB_$(1)),\
	    --written $(call hce_handoff_design,$(1)).lef=$(HANDOFF_STAGE_$(1))/$(1)_slow.record) \
	  $(3)
endef

# $(call hce_handoff_level,LEVEL): stage the views, replace the folder's
# files (those of HANDOFF_KEEP_* aside), write the manifest, check it
define hce_handoff_level
	@echo "handoff: $(1) from sign-off run $(HANDOFF_RUNS)/$(1)"
	rm -rf $(HANDOFF_STAGE_$(1))
	mkdir -p $(HANDOFF_STAGE_$(1))/views/sdc
	$(HANDOFF_CHECK) sdc --dest $(HANDOFF_STAGE_$(1))/constraints $(HANDOFF_FLOW_SDC_$(1))
	printf 'set skip_port_drivers 1\nset clock_tree_built 1\nsource %s\n' \
	  $(HANDOFF_STAGE_$(1))/constraints/$(notdir $(HANDOFF_FLOW_SDC_$(1))) > $(HANDOFF_STAGE_$(1))/abstract.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call hce_handoff_session,$(1),$(corner)))
	$(call hce_handoff_datapath_views,$(1))
	$(if $(HANDOFF_LEF_$(1)),cp $(HANDOFF_LEF_$(1)) $(HANDOFF_STAGE_$(1))/views/$(call hce_handoff_design,$(1)).lef,\
	  test -s $(HANDOFF_STAGE_$(1))/views/$(call hce_handoff_design,$(1)).lef)
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF_STAGE_$(1))/views/$(call hce_handoff_design,$(1)).gds
	cp $(HANDOFF_RUNS)/$(1)/layout/final.v $(HANDOFF_STAGE_$(1))/views/$(call hce_handoff_design,$(1)).v
	$(HANDOFF_CHECK) sdc --dest $(HANDOFF_STAGE_$(1))/views/sdc \
	  $(foreach mode,$(HANDOFF_MODES),$(HCE_ROOT)/constraints/$(call hce_handoff_design,$(1))_$(mode).sdc)
	mkdir -p $(HANDOFF)/$(1)
	find $(HANDOFF)/$(1) -mindepth 1 \
	  $(foreach target,$(HANDOFF_KEEP_TARGETS),! -path $(HANDOFF)/$(1)/$(HANDOFF_KEEP_$(target))) -delete
	cp -R $(HANDOFF_STAGE_$(1))/views/. $(HANDOFF)/$(1)/
	kept=; \
	$(foreach target,$(HANDOFF_KEEP_TARGETS),if [ -f $(HANDOFF)/$(1)/$(HANDOFF_KEEP_$(target)) ]; then \
	  kept="$$kept --other $(HANDOFF_KEEP_$(target))=$(target)"; fi;) \
	$(call hce_handoff_write,$(1),$(HANDOFF)/$(1),$$kept)
	$(HANDOFF_CHECK) check --folder $(HANDOFF)/$(1) $(call hce_handoff_run_args,$(1))
endef

# Sign-off runs on the current layouts: each run whose recorded inputs
# differ from the files now is run again, the partition's first, since the
# top's run records the partition's report
handoff-signoff: $(POLE_BUILD)/abstract.done $(TOP_BUILD)/final.done
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(HANDOFF_CHECK) current --level $(level) --run $(HANDOFF_RUNS)/$(level) || \
	  $(MAKE) --no-print-directory -C $(HCE_ROOT) $(HANDOFF_SIGNOFF_TARGET_$(level)) || exit 1;)
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECK) current --level $(level) --run $(HANDOFF_RUNS)/$(level) || exit 1;)

# The scan chain order (scripts/chain_order.mk, make chain-order) is written
# into the folders first, after the sign-off runs are current; make runs
# the prerequisites in this order (not with -j)
handoff: handoff-signoff chain-order
	$(call hce_handoff_level,hce_pole)
	$(call hce_handoff_level,hce_top)
	$(foreach target,$(HANDOFF_MORE_TARGETS),$(MAKE) --no-print-directory -C $(HCE_ROOT) $(target) || exit 1;)
	git -C $(HCE_ROOT) rev-parse HEAD > $(HANDOFF)/COMMIT

# The manifests against the sign-off runs, without building anything
handoff-check:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_CHECK) check --folder $(HANDOFF)/$$level $(HANDOFF_RUN_ARGS) || status=1; \
	done; \
	for target in $(HANDOFF_MORE_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -C $(HCE_ROOT) $$target || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------
# Bad inputs: the check must fail on each, on the item named
# ---------------------------------------------------------------------

HANDOFF_BAD       := $(HCE_ROOT)/build/handoff_bad
HANDOFF_BAD_LEVEL := hce_pole
# A GDS from another sign-off run: the top's, as the partition's view
HANDOFF_BAD_GDS   := $(HANDOFF_GDS_hce_top)
# The netlist's first cell of this kind becomes the next drive strength
HANDOFF_BAD_CELL  := BUFx2_ASAP7_75t_R
HANDOFF_BAD_SWAP  := BUFx3_ASAP7_75t_R
# The corner whose SPEF goes missing
HANDOFF_BAD_CORNER := typical
# The corner whose data-path view is swapped for its normal view
HANDOFF_BAD_SWAP_CORNER := slow
# The runs with the level's own replaced by the stale copy
HANDOFF_BAD_RUN_ARGS = $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(if \
  $(filter $(level),$(HANDOFF_BAD_LEVEL)),$(HANDOFF_BAD)/stale/run,$(HANDOFF_RUNS)/$(level)))

# $(call hce_handoff_bad_copy,CASE): the level's hand-off folder in the
# case's own folder; the views hard-linked (each bad case replaces a file,
# never writes into one), the manifest copied, since a case rewrites it
define hce_handoff_bad_copy
	rm -rf $(HANDOFF_BAD)/$(1)
	mkdir -p $(HANDOFF_BAD)/$(1)
	cp -al $(HANDOFF)/$(HANDOFF_BAD_LEVEL) $(HANDOFF_BAD)/$(1)/$(HANDOFF_BAD_LEVEL)
	rm $(HANDOFF_BAD)/$(1)/$(HANDOFF_BAD_LEVEL)/MANIFEST.sha256
	cp $(HANDOFF)/$(HANDOFF_BAD_LEVEL)/MANIFEST.sha256 $(HANDOFF_BAD)/$(1)/$(HANDOFF_BAD_LEVEL)/
endef

# $(call hce_handoff_expect_fail,CASE,PATTERN,RUN_ARGS): the check must exit
# non-zero and print the named miss, which the good folder's check does not
define hce_handoff_expect_fail
	@-$(HANDOFF_CHECK) check --folder $(HANDOFF_BAD)/$(1)/$(HANDOFF_BAD_LEVEL) $(3) \
	  > $(HANDOFF_BAD)/$(1).log 2>&1; echo $$? > $(HANDOFF_BAD)/$(1).log.rc
	@test "$$(cat $(HANDOFF_BAD)/$(1).log.rc)" != 0 || { echo "handoff-check-bad: $(1) passed"; exit 1; }
	@grep -q -E '$(2)' $(HANDOFF_BAD)/$(1).log || { echo "handoff-check-bad: $(1) failed without: $(2)"; exit 1; }
	@! grep -q -E '$(2)' $(HANDOFF_BAD)/good.log || { echo "handoff-check-bad: the good folder fails on $(2) too"; exit 1; }
	@echo "handoff-check-bad: $(1) failed as it must: $$(grep -m 1 -E '$(2)' $(HANDOFF_BAD)/$(1).log)"
endef

handoff-check-bad:
	@echo "handoff-check-bad: the good folder's check first; each bad case must fail on an item that it passes"
	mkdir -p $(HANDOFF_BAD)
	-$(HANDOFF_CHECK) check --folder $(HANDOFF)/$(HANDOFF_BAD_LEVEL) $(HANDOFF_RUN_ARGS) > $(HANDOFF_BAD)/good.log 2>&1
	@grep -E '^[0-9]+ passed' $(HANDOFF_BAD)/good.log
	@echo "handoff-check-bad: gds, a manifest whose GDS is another run's ($(HANDOFF_BAD_GDS))"
	$(call hce_handoff_bad_copy,gds)
	rm $(HANDOFF_BAD)/gds/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL).gds
	cp -l $(HANDOFF_BAD_GDS) $(HANDOFF_BAD)/gds/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL).gds
	$(call hce_handoff_write,$(HANDOFF_BAD_LEVEL),$(HANDOFF_BAD)/gds/$(HANDOFF_BAD_LEVEL),\
	  --other chain_order.txt=chain-order --copy $(HANDOFF_BAD_LEVEL).gds=$(HANDOFF_BAD_GDS))
	$(call hce_handoff_expect_fail,gds,^handoff_check: FAIL file $(HANDOFF_BAD_LEVEL).gds: ,$(HANDOFF_RUN_ARGS))
	@echo "handoff-check-bad: netlist, one $(HANDOFF_BAD_CELL) made a $(HANDOFF_BAD_SWAP), manifest written anew"
	$(call hce_handoff_bad_copy,netlist)
	rm $(HANDOFF_BAD)/netlist/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL).v
	sed '0,/^ $(HANDOFF_BAD_CELL) /s//$(HANDOFF_BAD_SWAP) /' $(HANDOFF)/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL).v \
	  > $(HANDOFF_BAD)/netlist/$(HANDOFF_BAD_LEVEL).v
	! cmp -s $(HANDOFF_BAD)/netlist/$(HANDOFF_BAD_LEVEL).v $(HANDOFF)/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL).v
	cp $(HANDOFF_BAD)/netlist/$(HANDOFF_BAD_LEVEL).v $(HANDOFF_BAD)/netlist/$(HANDOFF_BAD_LEVEL)/
	$(call hce_handoff_write,$(HANDOFF_BAD_LEVEL),$(HANDOFF_BAD)/netlist/$(HANDOFF_BAD_LEVEL),\
	  --other chain_order.txt=chain-order --copy $(HANDOFF_BAD_LEVEL).v=$(HANDOFF_BAD)/netlist/$(HANDOFF_BAD_LEVEL).v)
	$(call hce_handoff_expect_fail,netlist,^handoff_check: FAIL file $(HANDOFF_BAD_LEVEL).v: ,$(HANDOFF_RUN_ARGS))
	@echo "handoff-check-bad: missing, the $(HANDOFF_BAD_CORNER) SPEF removed after the manifest"
	$(call hce_handoff_bad_copy,missing)
	rm $(HANDOFF_BAD)/missing/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_CORNER).spef
	$(call hce_handoff_expect_fail,missing,^handoff_check: FAIL file $(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_CORNER).spef: missing,$(HANDOFF_RUN_ARGS))
	@echo "handoff-check-bad: unparsed, a manifest line with a field lost"
	$(call hce_handoff_bad_copy,unparsed)
	rm $(HANDOFF_BAD)/unparsed/$(HANDOFF_BAD_LEVEL)/MANIFEST.sha256
	sed '/^file\t/{s/\t[^\t]*$$//;}' $(HANDOFF)/$(HANDOFF_BAD_LEVEL)/MANIFEST.sha256 \
	  > $(HANDOFF_BAD)/unparsed/$(HANDOFF_BAD_LEVEL)/MANIFEST.sha256
	$(call hce_handoff_expect_fail,unparsed,^handoff_check: FAIL input: .*unparsed line,$(HANDOFF_RUN_ARGS))
	@echo "handoff-check-bad: swapped, the $(HANDOFF_BAD_SWAP_CORNER) normal view in place of its data-path view, manifest written anew"
	$(call hce_handoff_bad_copy,swapped)
	rm $(HANDOFF_BAD)/swapped/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_SWAP_CORNER)_datapath.lib
	cp $(HANDOFF)/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_SWAP_CORNER).lib \
	  $(HANDOFF_BAD)/swapped/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_SWAP_CORNER)_datapath.lib
	$(call hce_handoff_write,$(HANDOFF_BAD_LEVEL),$(HANDOFF_BAD)/swapped/$(HANDOFF_BAD_LEVEL),\
	  --other chain_order.txt=chain-order \
	  --copy $(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_SWAP_CORNER)_datapath.lib=$(HANDOFF)/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_SWAP_CORNER).lib)
	$(call hce_handoff_expect_fail,swapped,^handoff_check: FAIL library $(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_SWAP_CORNER)_datapath.lib: ,$(HANDOFF_RUN_ARGS))
	@echo "handoff-check-bad: stale, a sign-off report that recorded another DEF"
	$(call hce_handoff_bad_copy,stale)
	mkdir -p $(HANDOFF_BAD)/stale/run
	ln -s $(HANDOFF_RUNS)/$(HANDOFF_BAD_LEVEL)/layout $(HANDOFF_RUNS)/$(HANDOFF_BAD_LEVEL)/parasitics $(HANDOFF_BAD)/stale/run/
	sum=$$(sha256sum $(HANDOFF_DEF_$(HANDOFF_BAD_LEVEL)) | cut -d ' ' -f 1); \
	other=$$(echo $$sum | tr 0-9a-f 1-9a-f0); \
	sed "s/$$sum/$$other/" $(HANDOFF_RUNS)/$(HANDOFF_BAD_LEVEL)/report.json > $(HANDOFF_BAD)/stale/run/report.json; \
	grep -q $$other $(HANDOFF_BAD)/stale/run/report.json
	$(call hce_handoff_expect_fail,stale,^handoff_check: FAIL database $(HANDOFF_BAD_LEVEL).gds: ,$(HANDOFF_BAD_RUN_ARGS))
	@echo "handoff-check-bad: every bad input failed as it must"

# ---------------------------------------------------------------------
# The partition's abstract against the partition itself
# ---------------------------------------------------------------------
# Reads the hand-off folders: the top's netlist, parasitics and mode
# constraints, the partition's netlist, parasitics, timing views (normal
# and data-path), LEF and GDS, and the kit's Liberty. Times the top with
# the normal view (side abstract), with the data-path view (side datapath)
# and flat, one mode, corner and side a session (scripts/abstract_check.tcl
# in the router), compares the classes (scripts/abstract_check.py: the setup of
# the latency-free clock pairs against the data-path view, all else against
# the normal view), and checks the LEF against the GDS
# (scripts/lef_gds_check.py with the platform's layer map).
# Writes build/abstract_check/: the sessions' logs and TSV files and
# comparison.tsv.

ABSTRACT_CHECK     := $(HCE_ROOT)/build/abstract_check
AC_THREADS         := 4
AC_RUN              = $(HCE_PNR_EXE) -no_init -no_splash -threads $(AC_THREADS) -exit
AC_LIB_DIR         := $(FLOW_HOME)/platforms/asap7/lib/NLDM
AC_LYT             := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
AC_PYTHON          ?= $(PYTHON_EXE)
AC_SIDES           := abstract datapath flat
AC_POLE            := $(HANDOFF)/hce_pole
AC_TOP             := $(HANDOFF)/hce_top
# Folder of the partition's timing views under test: the hand-off's; the
# flow's abstract (build/pole/abstract, which the top's sign-off read) may
# be named instead. The data-path views are the hand-off's.
AC_VIEW_DIR        ?= $(AC_POLE)
AC_DATAPATH_DIR    ?= $(AC_POLE)

# $(call hce_ac_view,SIDE,CORNER): the partition view that a side times
hce_ac_view = $(if $(filter datapath,$(1)),$(AC_DATAPATH_DIR)/hce_pole_$(2)_datapath.lib,$(AC_VIEW_DIR)/hce_pole_$(2).lib)

# The kit's Liberty of a corner (SS, TT or FF), in LVT, RVT and SLVT, and
# the memory's one view
hce_ac_libs = $(foreach vt,LVT RVT SLVT,\
  $(AC_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(AC_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(AC_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(AC_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(AC_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(AC_LIB_DIR)/fakeram7_128x64.lib

# $(call hce_ac_session,SIDE,MODE,CORNER,DIR,POLE_LIB): one session; its
# exit code is kept beside its log and judged by the comparison's inputs
define hce_ac_session
	@echo "abstract-check: $(1) $(2) $(3)"
	@( AC_SIDE=$(1) AC_MODE=$(2) AC_CORNER=$(3) AC_LIBS='$(call hce_ac_libs,$(HANDOFF_SIGNOFF_$(3)))' \
	  AC_POLE_LIB=$(5) AC_POLE_V=$(AC_POLE)/hce_pole.v AC_POLE_SPEF=$(AC_POLE)/hce_pole_$(3).spef \
	  AC_TOP_V=$(AC_TOP)/hce_top.v AC_TOP_SPEF=$(AC_TOP)/hce_top_$(3).spef \
	  AC_SDC=$(AC_TOP)/sdc/hce_top_$(2).sdc AC_OUT=$(4)/$(2)_$(3)_$(1).tsv \
	  $(AC_RUN) $(HCE_ROOT)/scripts/abstract_check.tcl; echo $$? > $(4)/$(2)_$(3)_$(1).log.rc ) \
	  > $(4)/$(2)_$(3)_$(1).log 2>&1; \
	grep -E '^abstract_check: FAIL|^[0-9]+ passed' $(4)/$(2)_$(3)_$(1).log || true

endef

# $(call hce_ac_compare_args,CORNERS): the comparison's inputs per corner:
# the partition's SPEF, its normal and data-path views, the kit's Liberty
hce_ac_compare_args = $(foreach corner,$(1),--spef $(corner)=$(AC_POLE)/hce_pole_$(corner).spef \
  --lib $(corner)=$(call hce_ac_view,abstract,$(corner)) \
  --datapath-lib $(corner)=$(call hce_ac_view,datapath,$(corner)) \
  $(foreach lib,$(call hce_ac_libs,$(HANDOFF_SIGNOFF_$(corner))),--kit-lib $(corner)=$(lib)))

# $(call hce_ac_compare,DIR,MODES,CORNERS): the comparison; a session that
# exited non-zero fails it
define hce_ac_compare
	@status=0; for rc in $(foreach mode,$(2),$(foreach corner,$(3),$(foreach side,$(AC_SIDES),$(1)/$(mode)_$(corner)_$(side).log.rc))); do \
	  if [ "$$(cat $$rc 2>/dev/null)" != 0 ]; then echo "abstract-check: session $$rc failed or is missing"; status=1; fi; \
	done; \
	$(HANDOFF_PYTHON) $(HCE_ROOT)/scripts/abstract_check.py --dir $(1) --modes $(2) --corners $(3) \
	  $(call hce_ac_compare_args,$(3)) --table $(1)/comparison.tsv || status=1; \
	exit $$status
endef

.PHONY: abstract-check abstract-check-timing abstract-check-bad lef-gds-check lef-gds-check-bad

# Both parts run; either failing fails the target
abstract-check:
	@status=0; \
	$(MAKE) --no-print-directory abstract-check-timing || status=1; \
	$(MAKE) --no-print-directory lef-gds-check || status=1; \
	exit $$status

abstract-check-timing:
	rm -rf $(ABSTRACT_CHECK)
	mkdir -p $(ABSTRACT_CHECK)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(AC_SIDES),\
	  $(call hce_ac_session,$(side),$(mode),$(corner),$(ABSTRACT_CHECK),$(call hce_ac_view,$(side),$(corner))))))
	$(call hce_ac_compare,$(ABSTRACT_CHECK),$(HANDOFF_MODES),$(HANDOFF_CORNERS))

# The partition's LEF against its GDS, with the platform's layer map
lef-gds-check:
	$(AC_PYTHON) $(HCE_ROOT)/scripts/lef_gds_check.py --lef $(AC_POLE)/hce_pole.lef --gds $(AC_POLE)/hce_pole.gds \
	  --lyt $(AC_LYT)

# Bad inputs of the abstract checks: each must fail on the item named
ABSTRACT_CHECK_BAD := $(HCE_ROOT)/build/abstract_check_bad
# A view of another corner in the slow sessions
AC_BAD_MODE        := func
AC_BAD_CORNER      := slow
AC_BAD_VIEW        := fast
# LEF faults: a pin moved by one M5 track (0.048 um), a pin renamed, the
# M3 obstruction dropped, one VDD shape dropped
AC_BAD_PIN         := iss_valid
AC_BAD_SHIFT_UM    := 0.048
AC_BAD_RENAMED     := cfg_we

# $(call hce_lef_bad,CASE,PATTERN): the LEF check must fail on a bad LEF
define hce_lef_bad
	@-$(AC_PYTHON) $(HCE_ROOT)/scripts/lef_gds_check.py --lef $(ABSTRACT_CHECK_BAD)/$(1).lef \
	  --gds $(AC_POLE)/hce_pole.gds --lyt $(AC_LYT) > $(ABSTRACT_CHECK_BAD)/$(1).log 2>&1; \
	  echo $$? > $(ABSTRACT_CHECK_BAD)/$(1).log.rc
	@test "$$(cat $(ABSTRACT_CHECK_BAD)/$(1).log.rc)" != 0 || { echo "lef-gds-check-bad: $(1) passed"; exit 1; }
	@grep -q -E '$(2)' $(ABSTRACT_CHECK_BAD)/$(1).log || { echo "lef-gds-check-bad: $(1) failed without: $(2)"; exit 1; }
	@echo "lef-gds-check-bad: $(1) failed as it must: $$(grep -m 1 -E '$(2)' $(ABSTRACT_CHECK_BAD)/$(1).log | cut -c 1-200)"
endef

# $(call hce_ac_bad,CASE,MODE,ABSTRACT_LIB,DATAPATH_LIB,PATTERN,OTHERS): one
# bad timing case in its own folder: the three sessions of one mode at the
# bad corner, the comparison, which must exit non-zero and print PATTERN;
# with OTHERS 'only', no item other than PATTERN's may fail
define hce_ac_bad
	rm -rf $(ABSTRACT_CHECK_BAD)/$(1)
	mkdir -p $(ABSTRACT_CHECK_BAD)/$(1)
	$(call hce_ac_session,abstract,$(2),$(AC_BAD_CORNER),$(ABSTRACT_CHECK_BAD)/$(1),$(3))
	$(call hce_ac_session,datapath,$(2),$(AC_BAD_CORNER),$(ABSTRACT_CHECK_BAD)/$(1),$(4))
	$(call hce_ac_session,flat,$(2),$(AC_BAD_CORNER),$(ABSTRACT_CHECK_BAD)/$(1),$(call hce_ac_view,abstract,$(AC_BAD_CORNER)))
	@-$(HANDOFF_PYTHON) $(HCE_ROOT)/scripts/abstract_check.py --dir $(ABSTRACT_CHECK_BAD)/$(1) \
	  --modes $(2) --corners $(AC_BAD_CORNER) $(call hce_ac_compare_args,$(AC_BAD_CORNER)) \
	  --table $(ABSTRACT_CHECK_BAD)/$(1)/comparison.tsv > $(ABSTRACT_CHECK_BAD)/$(1).log 2>&1; \
	  echo $$? > $(ABSTRACT_CHECK_BAD)/$(1).log.rc
	@test "$$(cat $(ABSTRACT_CHECK_BAD)/$(1).log.rc)" != 0 || { echo "abstract-check-bad: $(1) passed"; exit 1; }
	@grep -q -E '$(5)' $(ABSTRACT_CHECK_BAD)/$(1).log || { echo "abstract-check-bad: $(1) failed without: $(5)"; exit 1; }
	@test '$(6)' != only || ! grep -E '^abstract_check: FAIL' $(ABSTRACT_CHECK_BAD)/$(1).log | grep -v -q -E '$(5)' \
	  || { echo "abstract-check-bad: $(1) failed on other items too"; exit 1; }
	@echo "abstract-check-bad: $(1) failed as it must: $$(grep -m 1 -E '$(5)' $(ABSTRACT_CHECK_BAD)/$(1).log | cut -c 1-240)"
endef

# A latency-free pair (the constraints' tck to clk bounds) in a mode where
# it has flat paths on both partition pin groups (scan_in, wrap_hold)
AC_BAD_FREE_MODE   := capture
AC_BAD_FREE_PAIR   := tck>clk

# Cases: wrong_corner, the fast normal view timed at the slow corner, must
# fail on out_wrapper; normal_for_free, the normal view in the data-path
# session (the check before the data-path view), must fail on the
# latency-free pairs and on nothing else
AC_BAD_NORMAL      = $(call hce_ac_view,abstract,$(AC_BAD_CORNER))
AC_BAD_DATAPATH    = $(call hce_ac_view,datapath,$(AC_BAD_CORNER))
AC_BAD_WRONG_MISS  = ^abstract_check: FAIL $(AC_BAD_MODE) $(AC_BAD_CORNER) out_wrapper setup clk>clk
AC_BAD_FREE_MISS   = ^abstract_check: FAIL $(AC_BAD_FREE_MODE) $(AC_BAD_CORNER) in_(scan|test) setup $(AC_BAD_FREE_PAIR)

abstract-check-bad:
	@echo "abstract-check-bad: wrong_corner, the $(AC_BAD_VIEW) view timed at the $(AC_BAD_CORNER) corner"
	$(call hce_ac_bad,wrong_corner,$(AC_BAD_MODE),$(AC_POLE)/hce_pole_$(AC_BAD_VIEW).lib,$(AC_BAD_DATAPATH),$(AC_BAD_WRONG_MISS),any)
	@echo "abstract-check-bad: normal_for_free, the latency-free pairs timed with the normal view"
	$(call hce_ac_bad,normal_for_free,$(AC_BAD_FREE_MODE),$(AC_BAD_NORMAL),$(AC_BAD_NORMAL),$(AC_BAD_FREE_MISS),only)
	@grep -c -E '$(AC_BAD_FREE_MISS)' $(ABSTRACT_CHECK_BAD)/normal_for_free.log | grep -q -x 2 \
	  || { echo "abstract-check-bad: normal_for_free missed in_scan or in_test"; exit 1; }
	@echo "abstract-check-bad: every bad view failed as it must"

lef-gds-check-bad:
	mkdir -p $(ABSTRACT_CHECK_BAD)
	@echo "lef-gds-check-bad: $(AC_BAD_PIN) moved by $(AC_BAD_SHIFT_UM) um"
	awk -v pin=$(AC_BAD_PIN) -v dx=$(AC_BAD_SHIFT_UM) \
	  '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	   inside && $$1 == "RECT" { $$2 = $$2 + dx; $$4 = $$4 + dx; inside = 0 } { print }' \
	  $(AC_POLE)/hce_pole.lef > $(ABSTRACT_CHECK_BAD)/moved.lef
	! cmp -s $(AC_POLE)/hce_pole.lef $(ABSTRACT_CHECK_BAD)/moved.lef
	$(call hce_lef_bad,moved,^lef_gds_check: FAIL pin shapes: )
	@echo "lef-gds-check-bad: $(AC_BAD_RENAMED) renamed"
	sed -E 's/^(  PIN|  END) $(AC_BAD_RENAMED)$$/\1 $(AC_BAD_RENAMED)_x/' $(AC_POLE)/hce_pole.lef > $(ABSTRACT_CHECK_BAD)/renamed.lef
	! cmp -s $(AC_POLE)/hce_pole.lef $(ABSTRACT_CHECK_BAD)/renamed.lef
	$(call hce_lef_bad,renamed,^lef_gds_check: FAIL pin names: )
	@echo "lef-gds-check-bad: the M3 obstruction dropped"
	awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" { skip = ($$2 == "M3") } obs && skip { next } { print }' \
	  $(AC_POLE)/hce_pole.lef > $(ABSTRACT_CHECK_BAD)/obstruction.lef
	! cmp -s $(AC_POLE)/hce_pole.lef $(ABSTRACT_CHECK_BAD)/obstruction.lef
	$(call hce_lef_bad,obstruction,^lef_gds_check: FAIL obstruction M3: )
	@echo "lef-gds-check-bad: one VDD shape dropped"
	awk '$$1 == "PIN" && $$2 == "VDD" { vdd = 1 } vdd && $$1 == "RECT" { vdd = 0; next } { print }' \
	  $(AC_POLE)/hce_pole.lef > $(ABSTRACT_CHECK_BAD)/supply.lef
	! cmp -s $(AC_POLE)/hce_pole.lef $(ABSTRACT_CHECK_BAD)/supply.lef
	$(call hce_lef_bad,supply,^lef_gds_check: FAIL supply VDD: )
	@echo "lef-gds-check-bad: every bad LEF failed as it must"

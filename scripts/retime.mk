# Re-timing of the release layouts at the speed grade's constraints
#
# Not included from the Makefile: run as `make -f scripts/retime.mk TARGET`
# from the repository's root. Reads a sign-off timing run folder
# (RETIME_RUNS/NAME: layout/final.odb, parasitics/CORNER.spef and the
# Liberty list of timing/MODE/CORNER/sta.tcl) and the project's mode
# constraints; runs scripts/retime_paths.tcl in openroad, one session a
# layout, mode and corner; writes build/retime/NAME_MODE_CORNER (the
# session's endpoints.tsv, paths.tsv, worst.rpt) and its log beside it.
# retime-flat lists the flat engine's failing end points after a flat
# timing session (scripts/retime_flat.tcl; includes scripts/flat.mk for
# its Liberty lists). retime-bad runs scripts/retime_paths.tcl on a
# missing layout and must fail.

HCE_ROOT        ?= $(CURDIR)
RETIME_BUILD    ?= $(HCE_ROOT)/build/retime
RETIME_RUNS     ?= $(HCE_ROOT)/build/signoff
RETIME_EXE      ?= openroad
RETIME_THREADS  ?= 2
RETIME_WORST    ?= 3
RETIME_PYTHON   ?= python3

# Sign-off run folder of each layout and the constraints' design name
RETIME_DESIGN_hce_pole     := hce_pole
RETIME_DESIGN_hce_top      := hce_top
RETIME_DESIGN_hce_top_eco1 := hce_top

# Setup at the slow corner (SS), hold at the fast corner (FF)
RETIME_CHECK_SS := setup
RETIME_CHECK_FF := hold

# One session: $(call retime_session,NAME,MODE,CORNER)
define retime_session
mkdir -p $(RETIME_BUILD)
( RETIME_LIBS="$$($(RETIME_PYTHON) $(HCE_ROOT)/scripts/retime_libs.py $(RETIME_RUNS)/$(1)/timing/$(2)/$(3)/sta.tcl)" \
  RETIME_ODB=$(RETIME_RUNS)/$(1)/layout/final.odb RETIME_SPEF=$(RETIME_RUNS)/$(1)/parasitics/$(3).spef \
  RETIME_SDC=$(HCE_ROOT)/constraints/$(RETIME_DESIGN_$(1))_$(2).sdc RETIME_CHECK=$(RETIME_CHECK_$(3)) \
  RETIME_OUT=$(RETIME_BUILD)/$(1)_$(2)_$(3) RETIME_WORST=$(RETIME_WORST) \
  $(RETIME_EXE) -exit -no_init -threads $(RETIME_THREADS) $(HCE_ROOT)/scripts/retime_paths.tcl; \
  echo $$? > $(RETIME_BUILD)/$(1)_$(2)_$(3).log.rc ) > $(RETIME_BUILD)/$(1)_$(2)_$(3).log 2>&1
grep '^retime_paths:' $(RETIME_BUILD)/$(1)_$(2)_$(3).log
exit $$(cat $(RETIME_BUILD)/$(1)_$(2)_$(3).log.rc)
endef

.PHONY: retime-pole retime-top retime-eco retime-bad

# Setup in func at the slow corner, each layout
retime-pole:
	$(call retime_session,hce_pole,func,SS)

retime-top:
	$(call retime_session,hce_top,func,SS)

retime-eco:
	$(call retime_session,hce_top_eco1,func,SS)

# A missing layout must fail the session, on the named input
retime-bad:
	mkdir -p $(RETIME_BUILD)/bad
	! ( RETIME_LIBS=/dev/null RETIME_ODB=$(RETIME_BUILD)/bad/absent.odb RETIME_SPEF=/dev/null \
	  RETIME_SDC=$(HCE_ROOT)/constraints/hce_pole_func.sdc RETIME_CHECK=setup \
	  RETIME_OUT=$(RETIME_BUILD)/bad/out RETIME_WORST=$(RETIME_WORST) \
	  $(RETIME_EXE) -exit -no_init -threads 1 $(HCE_ROOT)/scripts/retime_paths.tcl > $(RETIME_BUILD)/bad/absent.log 2>&1 )
	grep -q '^retime_paths: FAIL RETIME_ODB: cannot read' $(RETIME_BUILD)/bad/absent.log
	@echo "retime-bad: the session failed on the missing layout, as it must"

# Flat: every failing end point of the engine, after the flat timing session
# of scripts/flat_sta.tcl (scripts/retime_flat.tcl). One session: func at
# the slow corner, sta with RETIME_THREADS threads. Give the top's and the
# partition's final netlist and parasitics as for scripts/flat.mk:
# RETIME_FLAT_NAME names the output folder, build/retime/flat_NAME.
include $(HCE_ROOT)/scripts/flat.mk
RETIME_FLAT_NAME ?= top
RETIME_FLAT_DIR  = $(RETIME_BUILD)/flat_$(RETIME_FLAT_NAME)

.PHONY: retime-flat
retime-flat:
	mkdir -p $(RETIME_FLAT_DIR)
	( FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(HCE_ROOT)/constraints/hce_top_func.sdc FLAT_DIR=$(RETIME_FLAT_DIR) \
	  FLAT_LIBS='$(call flat_libs,$(FLAT_PROCESS_slow))' \
	  FLAT_TOP_V=$(FLAT_TOP_V) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_POLE_V=$(FLAT_POLE_V) FLAT_POLE_SPEF=$(FLAT_POLE_SPEF) \
	  RETIME_CHECK=setup RETIME_OUT=$(RETIME_FLAT_DIR) \
	  $(FLAT_STA_EXE) -no_init -no_splash -threads $(RETIME_THREADS) -exit $(HCE_ROOT)/scripts/retime_flat.tcl; \
	  echo $$? > $(RETIME_FLAT_DIR).log.rc ) > $(RETIME_FLAT_DIR).log 2>&1
	grep -E '^(retime_flat|flat_sta):' $(RETIME_FLAT_DIR).log
	exit $$(cat $(RETIME_FLAT_DIR).log.rc)

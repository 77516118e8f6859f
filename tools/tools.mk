# Tool commands of the physical flow

# Programs
HCE_SYNTH_EXE   ?= gatesyn
HCE_PNR_EXE     ?= /usr/local/bin/laypnr
HCE_EQUIV_EXE   ?= eqcheck
HCE_PICTURE_EXE ?= openroad

# ASAP7 slow-corner libraries for synthesis, LVT first
HCE_ASAP7_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HCE_SYNTH_LIBS  := $(foreach vt,LVT RVT SLVT,\
  $(HCE_ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(HCE_ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(HCE_ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(HCE_ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(HCE_ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
HCE_MEMORY_LIB  := $(HCE_ASAP7_LIB)/fakeram7_128x64.lib

# Synthesis: $(call hce_synth,TOP,RTL,SDC,NETLIST,REPORTS,MACRO_LIBS)
define hce_synth
mkdir -p $(5) $(dir $(4))
( SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
  SYNTH_REPORTS='$(5)' SYNTH_LIBS='$(HCE_SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(6)' \
  SYNTH_DONT_USE='$(HCE_SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(HCE_CLOCK_GATE)' \
  SYNTH_INCLUDE='$(HCE_ROOT)/rtl' NUM_CORES=$(HCE_CORES) \
  $(HCE_SYNTH_EXE) $(HCE_ROOT)/tools/synth.tcl; echo $$? > $(5)/synth.rc ) 2>&1 | tee $(5)/synth.log; \
exit $$(cat $(5)/synth.rc)
endef

# Layout sessions: $(call hce_pnr,SCRIPT,LOG,ENVIRONMENT)
define hce_pnr
( $(3) $(HCE_PNR_EXE) -exit -no_init -threads $(HCE_CORES) $(1); echo $$? > $(2).rc ) 2>&1 | tee $(2); \
exit $$(cat $(2).rc)
endef

# Pictures: $(call hce_picture,SCRIPT,LOG,ENVIRONMENT)
define hce_picture
( $(3) QT_QPA_PLATFORM=offscreen $(HCE_PICTURE_EXE) -no_init -no_settings -gui $(1); echo $$? > $(2).rc ) 2>&1 | tee $(2); \
exit $$(cat $(2).rc)
endef

# Equivalence: $(call hce_equiv,TOP,RTL,LIBS,SYNTH_NETLIST,HINTS,LAYOUT_NETLIST,CLOCKS,DIR)
# The scan enable is held at 0 and the scan outputs are left out.
define hce_equiv
( EQ_TOP='$(1)' EQ_RTL='$(2)' EQ_LIBS='$(3)' EQ_SYNTH='$(4)' EQ_HINTS='$(5)' EQ_NETLIST='$(6)' \
  EQ_CLOCKS='$(7)' EQ_DIR='$(8)' EQ_SCAN_EN=scan_en EQ_SCAN_OUT=scan_out EQ_THREADS=$(HCE_CORES) \
  sh $(HCE_ROOT)/tools/equiv.sh; echo $$? > $(8).rc ) 2>&1 | tee $(8).log; \
exit $$(cat $(8).rc)
endef

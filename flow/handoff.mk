# Hand-off views for chip integration
# Reads the final layouts of both levels and the partition's abstract.
# Writes build/handoff/<level>/: GDS, LEF, one Liberty timing view per
# corner (each written in a session of its own), the final netlist, the
# extracted SPEF, the sign-off SDC of each mode, and MANIFEST.sha256.

HANDOFF       := $(HCE_ROOT)/build/handoff
HANDOFF_MODES := func shift capture bist
TOP_ABSTRACT  := $(TOP_BUILD)/abstract
TOP_ABSTRACT_CORNERS := slow typical fast
TOP_ABSTRACT_ENV = HCE_ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb HCE_ABSTRACT_SPEF=$(TOP_RESULTS)/6_final.spef \
  HCE_ABSTRACT_SDC=$(TOP_ABSTRACT)/abstract.sdc HCE_ABSTRACT_DIR=$(TOP_ABSTRACT)

# Top timing views and LEF, as the partition's are written
$(TOP_BUILD)/abstract.done: $(TOP_BUILD)/final.done $(HCE_ROOT)/flow/scripts/abstract.tcl
	@echo "abstract-top: LEF and timing views"
	mkdir -p $(TOP_ABSTRACT)
	echo "set skip_port_drivers 1" > $(TOP_ABSTRACT)/abstract.sdc
	echo "set clock_tree_built 1" >> $(TOP_ABSTRACT)/abstract.sdc
	echo "source $(TOP_SDC)" >> $(TOP_ABSTRACT)/abstract.sdc
	rm -f $(TOP_ABSTRACT)/hce_top.lef $(TOP_ABSTRACT)/hce_top_*.lib
	for corner in $(TOP_ABSTRACT_CORNERS); do \
	  lef=; if [ $$corner = slow ]; then lef=$(TOP_ABSTRACT)/hce_top.lef; fi; \
	  $(TOP_ABSTRACT_ENV) HCE_ABSTRACT_CORNER=$$corner HCE_ABSTRACT_LEF=$$lef \
	  $(TOP_ORFS) run RUN_SCRIPT=$(HCE_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	  test -s $(TOP_ABSTRACT)/hce_top_$$corner.lib || exit 1; \
	done
	test -s $(TOP_ABSTRACT)/hce_top.lef
	cp $< $@

.PHONY: abstract-top handoff
abstract-top: $(TOP_BUILD)/abstract.done

# $(call hce_handoff_level,NAME,RESULTS,ABSTRACT,SDC_PREFIX)
define hce_handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/sdc
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	for mode in $(HANDOFF_MODES); do \
	  cp $(HCE_ROOT)/constraints/$(4)_$$mode.sdc $(HANDOFF)/$(1)/sdc/ || exit 1; \
	done
	cp $(HCE_ROOT)/constraints/$(4)_clocks.sdc $(HCE_ROOT)/constraints/$(4)_ports.sdc $(HANDOFF)/$(1)/sdc/
	cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
endef

handoff: $(POLE_BUILD)/abstract.done $(TOP_BUILD)/abstract.done
	@echo "handoff: views of hce_pole and hce_top in $(HANDOFF)"
	$(call hce_handoff_level,hce_pole,$(POLE_RESULTS),$(POLE_ABSTRACT),hce_pole)
	$(call hce_handoff_level,hce_top,$(TOP_RESULTS),$(TOP_ABSTRACT),hce_top)
	git -C $(HCE_ROOT) rev-parse HEAD > $(HANDOFF)/COMMIT

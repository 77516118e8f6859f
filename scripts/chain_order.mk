# Scan chain order of both levels, for the test description
#
# Runs scripts/chain_order.tcl in OpenROAD on the final DEF of each level
# and writes build/handoff/<level>/chain_order.txt. The top reads the
# partition's abstract LEF for its six instances. A missing final DEF
# fails; a placed layout is never taken in its place.
# chain-order-bad: seen to fail, on a copy of the partition's final DEF
# with one scan flop's SI pin taken off its net.

CHAIN_OR       = openroad -exit -no_init -no_splash -threads 4
CHAIN_SCRIPT   := $(HCE_ROOT)/scripts/chain_order.tcl
CHAIN_ASAP7    := $(FLOW_HOME)/platforms/asap7/lef
CHAIN_LEFS     := $(CHAIN_ASAP7)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHAIN_ASAP7)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHAIN_ASAP7)/fakeram7_128x64.lef
CHAIN_POLE_DEF ?= $(HCE_ROOT)/build/pole/hce_pole_final.def
CHAIN_TOP_DEF  ?= $(HCE_ROOT)/build/top/hce_top_final.def
CHAIN_POLE_LEF ?= $(HCE_ROOT)/build/pole/abstract/hce_pole.lef
CHAIN_POLE_OUT := $(HCE_ROOT)/build/handoff/hce_pole/chain_order.txt
CHAIN_TOP_OUT  := $(HCE_ROOT)/build/handoff/hce_top/chain_order.txt
CHAIN_BAD      := $(HCE_ROOT)/build/chain_order_bad

# Command line written into each file's header; a caller that runs
# chain-order-top on another layout (an ECO's) names itself
CHAIN_GENERATOR ?= make chain-order

# Flop whose SI the bad copy loses: the 300th scan flop of the DEF
CHAIN_BAD_INDEX ?= 300

.PHONY: chain-order chain-order-pole chain-order-top chain-order-bad

chain-order: chain-order-pole chain-order-top

chain-order-pole:
	test -s $(CHAIN_POLE_DEF)
	mkdir -p $(dir $(CHAIN_POLE_OUT))
	rm -f $(CHAIN_POLE_OUT)
	CHAIN_LEVEL=pole CHAIN_DEF=$(CHAIN_POLE_DEF) CHAIN_LEFS="$(CHAIN_LEFS)" \
	  CHAIN_OUT=$(CHAIN_POLE_OUT) CHAIN_GENERATOR="$(CHAIN_GENERATOR)" \
	  $(CHAIN_OR) $(CHAIN_SCRIPT)
	test -s $(CHAIN_POLE_OUT)

chain-order-top:
	test -s $(CHAIN_TOP_DEF)
	test -s $(CHAIN_POLE_LEF)
	mkdir -p $(dir $(CHAIN_TOP_OUT))
	rm -f $(CHAIN_TOP_OUT)
	CHAIN_LEVEL=top CHAIN_DEF=$(CHAIN_TOP_DEF) CHAIN_LEFS="$(CHAIN_LEFS) $(CHAIN_POLE_LEF)" \
	  CHAIN_OUT=$(CHAIN_TOP_OUT) CHAIN_GENERATOR="$(CHAIN_GENERATOR)" \
	  $(CHAIN_OR) $(CHAIN_SCRIPT)
	test -s $(CHAIN_TOP_OUT)

# Seen to fail: the generator must stop on a chain broken at one SI pin
chain-order-bad:
	test -s $(CHAIN_POLE_DEF)
	mkdir -p $(CHAIN_BAD)
	flop=$$(grep -E '^ *- [^ ]+ SDFH' $(CHAIN_POLE_DEF) | sed -n '$(CHAIN_BAD_INDEX)p' | awk '{print $$2}'); \
	test -n "$$flop" || { echo "chain-order-bad: no scan flop number $(CHAIN_BAD_INDEX)"; exit 1; }; \
	echo "chain-order-bad: taking $$flop SI off its net"; \
	CHAIN_PIN="( $$flop SI )" awk '{ i = index($$0, ENVIRON["CHAIN_PIN"]); \
	  if (i) $$0 = substr($$0, 1, i - 1) substr($$0, i + length(ENVIRON["CHAIN_PIN"])); print }' \
	  $(CHAIN_POLE_DEF) > $(CHAIN_BAD)/hce_pole_broken.def
	! cmp -s $(CHAIN_POLE_DEF) $(CHAIN_BAD)/hce_pole_broken.def
	rm -f $(CHAIN_BAD)/chain_order.txt
	@if CHAIN_LEVEL=pole CHAIN_DEF=$(CHAIN_BAD)/hce_pole_broken.def CHAIN_LEFS="$(CHAIN_LEFS)" \
	  CHAIN_OUT=$(CHAIN_BAD)/chain_order.txt CHAIN_GENERATOR="make chain-order-bad" \
	  $(CHAIN_OR) $(CHAIN_SCRIPT) > $(CHAIN_BAD)/run.log 2>&1; then \
	  cat $(CHAIN_BAD)/run.log; echo "chain-order-bad: the generator passed a broken chain"; exit 1; fi; \
	grep 'chain_order: FAIL' $(CHAIN_BAD)/run.log || { echo "chain-order-bad: the run failed without a verdict"; exit 1; }; \
	test ! -e $(CHAIN_BAD)/chain_order.txt || { echo "chain-order-bad: a file was written"; exit 1; }; \
	echo "chain-order-bad: the broken chain stopped the generator, as it must"

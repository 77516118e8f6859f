# Power breakdown of the partition (scripts/power_breakdown.py)
#
# Reads a sign-off run of the partition (its power table, activity and
# figures) and the final netlist that the run judged; writes the tables
# of runs/pole_power_1.rst to build/power/. power-breakdown-bad runs the
# script on a netlist with one statement cut short, which must fail.

POWER_BUILD   := $(HCE_ROOT)/build/power
POWER_RUN     ?= $(HCE_ROOT)/build/signoff/hce_pole
POWER_NETLIST ?= $(POLE_RESULTS)/6_final.v

.PHONY: power-breakdown-pole power-breakdown-bad

power-breakdown-pole:
	mkdir -p $(POWER_BUILD)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
	  --out $(POWER_BUILD)/hce_pole_breakdown.rst
	@echo "power-breakdown-pole: wrote $(POWER_BUILD)/hce_pole_breakdown.rst"

# A bad input: the first cell statement of the netlist loses its pin list
power-breakdown-bad:
	mkdir -p $(POWER_BUILD)
	sed '0,/^ [A-Za-z].*(\./s//  BROKEN_STATEMENT (/' $(POWER_NETLIST) > $(POWER_BUILD)/bad_netlist.v
	if $(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_BUILD)/bad_netlist.v \
	  --out $(POWER_BUILD)/bad.rst > $(POWER_BUILD)/bad.log 2>&1; then \
	  echo "power-breakdown-bad: the broken netlist passed"; exit 1; fi
	cat $(POWER_BUILD)/bad.log
	@echo "power-breakdown-bad: the broken netlist failed, as it must"

# Formal checks of mutant survivors
# Included by the root Makefile. Each check proves a mutated copy of a unit
# equal to the original at the unit's outputs, then runs its bad case, a
# mutant that changes an output, which must fail. A check passes only if
# both results are the expected ones. The mutations are patches in
# tests/cases/mutants/; the runs write build/formal/NAME/. Each proof runs
# on two threads (base case and induction step), one check at a time.

HCE_ROOT ?= $(CURDIR)

FORMAL_RUN := sh tests/formal/run_proof.sh
FORMAL_MUTANTS := tests/cases/mutants

.PHONY: formal formal-sched-slot formal-sched-entry

# Every formal check, one after the other
formal:
	$(MAKE) --no-print-directory -C $(HCE_ROOT) -f $(HCE_ROOT)/tests/formal/formal.mk formal-sched-slot
	$(MAKE) --no-print-directory -C $(HCE_ROOT) -f $(HCE_ROOT)/tests/formal/formal.mk formal-sched-entry

# Survivor 10 of the top's draw: slot[1] inverted at the register output
formal-sched-slot:
	cd $(HCE_ROOT) && $(FORMAL_RUN) sched_slot sched_slot_proof $(FORMAL_MUTANTS)/sched_slot.patch pass
	cd $(HCE_ROOT) && $(FORMAL_RUN) sched_slot_bad sched_slot_proof $(FORMAL_MUTANTS)/sched_slot_bad.patch fail

# Survivor 7 of the top's draw: bit 1 of free_entry's next value inverted
formal-sched-entry:
	cd $(HCE_ROOT) && $(FORMAL_RUN) sched_entry sched_entry_proof $(FORMAL_MUTANTS)/sched_entry.patch pass
	cd $(HCE_ROOT) && $(FORMAL_RUN) sched_entry_bad sched_entry_proof $(FORMAL_MUTANTS)/sched_entry_bad.patch fail

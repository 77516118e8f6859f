# Scan enable test of the clock gates' test enable
# Included by the root Makefile. scan-en-test builds the scan enable bench
# (tests/scan_en/scan_en_tb.sv) around hce_top in Verilator and runs it on
# the design, which must pass. scan-en-mutant runs it on the design, then on
# a copy of rtl/ with the TAP's scan enable stuck at 0 at the scan enable
# root buffer (tests/scan_en/scan_en_stuck.patch), which must fail; it
# passes only if both results are the expected ones.
# Reads: design.json, rtl/, tb/ (the bench's AXI and TAP drivers and the
# kit models), tests/scan_en/. Writes: build/scan_en/design/ and
# build/scan_en/mutant/. Each build uses four threads.

HCE_ROOT ?= $(CURDIR)

SCAN_EN_RUN := sh tests/scan_en/run.sh
SCAN_EN_PATCH := tests/scan_en/scan_en_stuck.patch

.PHONY: scan-en-test scan-en-mutant

# The design: TEST PASS expected
scan-en-test:
	cd $(HCE_ROOT) && $(SCAN_EN_RUN) design none pass

# The design, then the mutant: TEST FAIL expected of the mutant
scan-en-mutant: scan-en-test
	cd $(HCE_ROOT) && $(SCAN_EN_RUN) mutant $(SCAN_EN_PATCH) fail

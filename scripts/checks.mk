# Project checks on the finished layout: scan shift, reset from unknown, SLVT share and slices

CHECKS_DIR := $(BUILD)/checks
CHECKS_RESULTS ?= $(or $(LAYOUT_RESULTS),build/flow/results/asap7/kecapi_trg/base)
CHECKS_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_DEF ?= $(CHECKS_RESULTS)/6_final.def

# The layout checks read the DEF in OpenROAD, a reader independent of the
# router that wrote it.
CHECKS_OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)

.PHONY: own-checks scan-shift-sim xprop-sim slvt-check slices-check

# The checks never start the flow. Each runs even when an earlier one fails,
# and the target fails if any did.
own-checks:
	@status=0; \
	for target in scan-shift-sim xprop-sim slvt-check slices-check; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

scan-shift-sim:
	SCAN_NETLIST=$(abspath $(CHECKS_NETLIST)) SCAN_CHAIN_REPORT=$(abspath $(CHECKS_RESULTS))/scan_chains.txt \
	  SCAN_DIR=$(abspath $(CHECKS_DIR))/scan_shift THREADS=$(THREADS) tools/scan_shift_sim.sh

xprop-sim:
	XPROP_NETLIST=$(abspath $(CHECKS_NETLIST)) XPROP_DIR=$(abspath $(CHECKS_DIR))/xprop THREADS=$(THREADS) \
	  tools/xprop_sim.sh

slvt-check:
	CHECK_DEF=$(CHECKS_DEF) $(CHECKS_OPENROAD) scripts/check_slvt.tcl

slices-check:
	CHECK_DEF=$(CHECKS_DEF) CHECK_SLICES=$(CHECKS_RESULTS)/slices.txt $(CHECKS_OPENROAD) scripts/check_slices.tcl

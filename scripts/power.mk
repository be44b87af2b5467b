# Power breakdown of the selected layout on the workload (runs/power/ for
# release 2.0's, runs/power_compact/ for the derivative's)
#
# The sign-off power check runs in its own output folder and gives the
# parasitics at TT, the port loads and the workload's activity. The dump
# (scripts/power_dump.tcl, in OpenROAD) reads them with the routed DEF and
# the TT Liberty, and scripts/power_breakdown.py writes the tables, which
# must add up to the check's total within 1%. POWER_SIGNOFF may name the
# folder of a whole sign-off run instead, with POWER_RUN=0.

POWER_SIGNOFF ?= $(LAYOUT_BUILD)/signoff-power
POWER_RUN ?= 1
POWER_DIR := $(LAYOUT_BUILD)/power
POWER_TABLES := $(layout_power_$(LAYOUT))

# The cells' TT Liberty, and the SRAM view of the power check's run, in
# which the read data arc is combinational: with the stock view's clocked arc
# the timer drops the annotated activity of the SRAM outputs and their loads.
power_libs = $(filter-out %/fakeram_256x64.lib,$(call views_libs,tt)) $(abspath $(POWER_SIGNOFF))/power/macro0.lib

.PHONY: power-breakdown

power-breakdown: $(ECO_FINAL_DEF)
	$(if $(filter 1,$(POWER_RUN)),signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_SIGNOFF) -j $(THREADS))
	mkdir -p $(POWER_DIR)
	POWER_SIGNOFF=$(abspath $(POWER_SIGNOFF)) POWER_DEF=$(ECO_FINAL_DEF) POWER_LIBS="$(power_libs)" \
	  POWER_OUT=$(POWER_DIR)/dump.tsv $(CHECKS_OPENROAD) scripts/power_dump.tcl > $(POWER_DIR)/dump.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/dump.log; exit 1; }
	python3 scripts/power_breakdown.py --dump $(POWER_DIR)/dump.tsv --signoff $(POWER_SIGNOFF) \
	  --limits $(SIGNOFF_LIMITS) --out $(POWER_TABLES) | tee $(POWER_DIR)/breakdown.txt

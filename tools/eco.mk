# Release 2.0's ECO stages on the routed base layout, run by laypnr within
# OpenROAD-flow-scripts as the flow variant "eco"
#
# Two stages (flow/eco), each from the database of the one before:
#   1 SRAM clock buffers re-driven  eco_1_clock.odb
#   2 hold at FF, then fill         6_1_fill.odb
# The flow's final report and GDS merge then write the variant's 6_final.*.
# A stage restarts when the content of its scripts or constraints changes.

ECO_VARIANT := eco
ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/kecapi_trg/$(ECO_VARIANT)
ECO_START := $(LAYOUT_RESULTS)/6_final.odb
ECO_THREADS ?= 4
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds

ECO_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)
eco_env = ECO_SDC=$(abspath $(FUNC_SDC)) ECO_WORK=$(ECO_RESULTS)/eco_work
eco_common := flow/eco/eco_load.tcl scripts/timing_extract.tcl scripts/timing_load.tcl tools/eco.mk $(FUNC_SDC)

eco_clock_inputs := $(call layout_stamp,eco_clock,$(eco_common) flow/eco/eco_clock.tcl,$(ECO_THREADS))
eco_hold_inputs := $(call layout_stamp,eco_hold,$(eco_common) flow/eco/eco_hold.tcl,$(ECO_THREADS))

.PHONY: eco eco-final

eco-final: $(ECO_FINAL_DEF)

$(ECO_RESULTS)/eco_1_clock.odb: $(ECO_START) $(eco_clock_inputs)
	mkdir -p $(ECO_RESULTS)
	$(eco_env) ECO_START=$(ECO_START) ECO_OUT=$@.tmp \
	  $(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco/eco_clock.tcl) RUN_LOG_NAME_STEM=eco_1_clock
	mv $@.tmp $@

# The start database's constraints and the layout's by-products that the ECO
# leaves as they are go with the variant.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_1_clock.odb $(eco_hold_inputs)
	$(eco_env) ECO_START=$< ECO_OUT=$@.tmp \
	  $(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/eco/eco_hold.tcl) RUN_LOG_NAME_STEM=eco_2_hold
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(LAYOUT_RESULTS)/slices.txt $(LAYOUT_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	mv $@.tmp $@

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) &: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report do-gds

# hand-off views of the ECO layout
ECO_VIEWS_DIR := $(abspath $(LAYOUT_BUILD)/views-eco)

.PHONY: eco-views eco-views-update eco-checks

eco-views: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_LAYOUT=$(ECO_RESULTS)

eco-views-update: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views-update VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_LAYOUT=$(ECO_RESULTS)

# the project's own checks on the ECO layout
eco-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(LAYOUT_BUILD)/checks-eco

# Release 1.2: REVISION register on spare cells, a metal-only ECO on the
# routed layout of release 1.1, run by laypnr within OpenROAD-flow-scripts
# as the flow variant "rev"

REV_VARIANT := rev
REV_RESULTS = $(LAYOUT_WORK)/results/asap7/kecapi_trg/$(REV_VARIANT)
REV_FINAL_DEF = $(REV_RESULTS)/6_final.def
REV_FINAL_GDS = $(REV_RESULTS)/6_final.gds

REV_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(REV_VARIANT) NUM_CORES=$(ECO_THREADS)
rev_inputs := $(call content_stamp,eco_revision,flow/eco/eco_load.tcl scripts/timing_extract.tcl \
  scripts/timing_load.tcl tools/rev.mk $(FUNC_SDC) flow/eco/eco_revision.tcl flow/eco/revision_patch.tcl,$(ECO_THREADS))

.PHONY: rev-final rev-views rev-views-update rev-checks spares-table

rev-final: $(REV_FINAL_DEF)

$(REV_RESULTS)/6_1_fill.odb: $(ECO_FINAL_DEF) $(rev_inputs)
	mkdir -p $(REV_RESULTS)
	ECO_SDC=$(abspath $(FUNC_SDC)) ECO_WORK=$(REV_RESULTS)/eco_work \
	ECO_START=$(ECO_RESULTS)/6_final.odb ECO_OUT=$@.tmp \
	  $(REV_MAKE) run RUN_SCRIPT=$(abspath flow/eco/eco_revision.tcl) RUN_LOG_NAME_STEM=eco_4_revision
	cp $(ECO_RESULTS)/6_final.sdc $(REV_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(REV_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/slices.txt $(ECO_RESULTS)/scan_chains.txt $(REV_RESULTS)/
	mv $@.tmp $@

$(REV_FINAL_DEF) $(REV_FINAL_GDS) &: $(REV_RESULTS)/6_1_fill.odb
	$(REV_MAKE) do-6_report do-gds

# hand-off views and own checks of the release 1.2 layout
REV_VIEWS_DIR := $(abspath build/views-rev)

rev-views: $(REV_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(REV_VIEWS_DIR) VIEWS_LAYOUT=$(REV_RESULTS)

rev-views-update: $(REV_FINAL_GDS)
	$(MAKE) --no-print-directory views-update VIEWS_DIR=$(REV_VIEWS_DIR) VIEWS_LAYOUT=$(REV_RESULTS)

rev-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(REV_RESULTS) CHECKS_DIR=$(BUILD)/checks-rev

# the committed table of spare cells, from the release layout's DEF
spares-table: $(REV_FINAL_DEF)
	$(MAKE) --no-print-directory spares-csv CHECKS_RESULTS=$(REV_RESULTS) SPARES_TABLE=doc/spares.csv

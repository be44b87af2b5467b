# Release 2.4's ECO stages on release 2.3's routed layout, run by laypnr
# within OpenROAD-flow-scripts as the flow variant "shortreset"
#
# Two stages (flow/shortreset), each from the database of the one before,
# from the final database of the variant status (tools/status.mk):
#   1 the status crossing's synchronizer of settling, REVISION 0x0204   shortreset_1_patch.odb
#   2 hold at FF on the sign-off extraction, with spare cells           6_1_fill.odb
# The flow's final report and GDS merge then write the variant's 6_final.*.

SHORTRESET_VARIANT := shortreset
SHORTRESET_RESULTS = $(LAYOUT_WORK)/results/asap7/kecapi_trg/$(SHORTRESET_VARIANT)
SHORTRESET_START = $(STATUS_RESULTS)/6_final.odb
SHORTRESET_FINAL_DEF = $(SHORTRESET_RESULTS)/6_final.def
SHORTRESET_FINAL_GDS = $(SHORTRESET_RESULTS)/6_final.gds

SHORTRESET_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(SHORTRESET_VARIANT) NUM_CORES=$(ECO_THREADS)
shortreset_env = ECO_SDC=$(abspath $(FUNC_SDC)) ECO_WORK=$(SHORTRESET_RESULTS)/eco_work
shortreset_common := flow/eco/eco_load.tcl flow/bxmatch/bxmatch_spares.tcl flow/bxmatch/bxmatch_hold_slacks.tcl \
  scripts/timing_extract.tcl scripts/timing_load.tcl tools/shortreset.mk $(FUNC_SDC)

shortreset_patch_inputs = $(call layout_stamp,shortreset_patch,$(shortreset_common) flow/shortreset/shortreset_patch.tcl,$(ECO_THREADS))
shortreset_hold_inputs = $(call layout_stamp,shortreset_hold,$(shortreset_common) flow/status/hold_rounds.tcl flow/shortreset/shortreset_hold.tcl,$(ECO_THREADS))

.PHONY: shortreset-final

shortreset-final: $(SHORTRESET_FINAL_DEF)

# release 2.3's final report writes its 6_final.odb with the DEF
$(SHORTRESET_RESULTS)/shortreset_1_patch.odb: $(STATUS_FINAL_DEF) $(shortreset_patch_inputs)
	mkdir -p $(SHORTRESET_RESULTS)
	$(shortreset_env) ECO_START=$(SHORTRESET_START) ECO_OUT=$@.tmp \
	  SHORTRESET_CHAINS_IN=$(STATUS_RESULTS)/scan_chains.txt SHORTRESET_CHAINS_OUT=$(SHORTRESET_RESULTS)/scan_chains.txt \
	  $(SHORTRESET_MAKE) run RUN_SCRIPT=$(abspath flow/shortreset/shortreset_patch.tcl) RUN_LOG_NAME_STEM=shortreset_1_patch
	mv $@.tmp $@

# The constraints and slices of release 2.3 go with the variant, since the
# stages change neither; the patch stage wrote the scan chains.
$(SHORTRESET_RESULTS)/6_1_fill.odb: $(SHORTRESET_RESULTS)/shortreset_1_patch.odb $(shortreset_hold_inputs)
	$(shortreset_env) ECO_START=$< ECO_OUT=$@.tmp \
	  $(SHORTRESET_MAKE) run RUN_SCRIPT=$(abspath flow/shortreset/shortreset_hold.tcl) RUN_LOG_NAME_STEM=shortreset_2_hold
	cp $(STATUS_RESULTS)/6_final.sdc $(SHORTRESET_RESULTS)/6_1_fill.sdc
	cp $(STATUS_RESULTS)/6_final.sdc $(SHORTRESET_RESULTS)/6_final.sdc
	cp $(STATUS_RESULTS)/slices.txt $(SHORTRESET_RESULTS)/
	mv $@.tmp $@

$(SHORTRESET_FINAL_DEF) $(SHORTRESET_FINAL_GDS) &: $(SHORTRESET_RESULTS)/6_1_fill.odb
	$(SHORTRESET_MAKE) do-6_report do-gds

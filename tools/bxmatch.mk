# Release 2.2's ECO stages on the routed release layout, run by laypnr within
# OpenROAD-flow-scripts as the flow variant "bxmatch"
#
# Two stages (flow/bxmatch), each from the database of the one before, from
# the final database of the ECO variant (tools/eco.mk):
#   1 the BX match wired from spare cells, REVISION bit 1   bxmatch_1_patch.odb
#   2 hold on the new paths, with spare buffers              6_1_fill.odb
# The flow's final report and GDS merge then write the variant's 6_final.*.
# The first stage writes the variant's scan chain report.

BX_VARIANT := bxmatch
BX_RESULTS = $(LAYOUT_WORK)/results/asap7/kecapi_trg/$(BX_VARIANT)
BX_START = $(ECO_RESULTS)/6_final.odb
BX_FINAL_DEF = $(BX_RESULTS)/6_final.def
BX_FINAL_GDS = $(BX_RESULTS)/6_final.gds

BX_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(BX_VARIANT) NUM_CORES=$(ECO_THREADS)
bx_env = ECO_SDC=$(abspath $(FUNC_SDC)) ECO_WORK=$(BX_RESULTS)/eco_work
bx_common := flow/eco/eco_load.tcl flow/bxmatch/bxmatch_spares.tcl scripts/timing_extract.tcl tools/bxmatch.mk $(FUNC_SDC)

bx_patch_inputs = $(call layout_stamp,bxmatch_patch,$(bx_common) flow/bxmatch/bxmatch_patch.tcl,$(ECO_THREADS))
bx_hold_inputs = $(call layout_stamp,bxmatch_hold,$(bx_common) flow/bxmatch/bxmatch_hold.tcl,$(ECO_THREADS))

.PHONY: bxmatch-final

bxmatch-final: $(BX_FINAL_DEF)

$(BX_RESULTS)/bxmatch_1_patch.odb: $(BX_START) $(bx_patch_inputs)
	mkdir -p $(BX_RESULTS)
	$(bx_env) ECO_START=$(BX_START) ECO_OUT=$@.tmp \
	  BXMATCH_CHAINS_IN=$(ECO_RESULTS)/scan_chains.txt BXMATCH_CHAINS_OUT=$(BX_RESULTS)/scan_chains.txt \
	  $(BX_MAKE) run RUN_SCRIPT=$(abspath flow/bxmatch/bxmatch_patch.tcl) RUN_LOG_NAME_STEM=bxmatch_1_patch
	mv $@.tmp $@

# The constraints and slices of the release layout go with the variant.
$(BX_RESULTS)/6_1_fill.odb: $(BX_RESULTS)/bxmatch_1_patch.odb $(bx_hold_inputs)
	$(bx_env) ECO_START=$< ECO_OUT=$@.tmp \
	  $(BX_MAKE) run RUN_SCRIPT=$(abspath flow/bxmatch/bxmatch_hold.tcl) RUN_LOG_NAME_STEM=bxmatch_2_hold
	cp $(ECO_RESULTS)/6_final.sdc $(BX_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(BX_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/slices.txt $(BX_RESULTS)/
	mv $@.tmp $@

$(BX_FINAL_DEF) $(BX_FINAL_GDS) &: $(BX_RESULTS)/6_1_fill.odb
	$(BX_MAKE) do-6_report do-gds

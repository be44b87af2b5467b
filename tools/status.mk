# Release 2.3's ECO stages on release 2.2's routed layout, run by laypnr
# within OpenROAD-flow-scripts as the flow variant "status"
#
# Two stages (flow/status), each from the database of the one before, from
# the final database of the variant bxmatch (tools/bxmatch.mk):
#   1 the status crossing repair wired from spare cells, REVISION bit 0   status_1_patch.odb
#   2 hold at FF on the sign-off extraction, with spare cells             6_1_fill.odb
# The flow's final report and GDS merge then write the variant's 6_final.*.

STATUS_VARIANT := status
STATUS_RESULTS = $(LAYOUT_WORK)/results/asap7/kecapi_trg/$(STATUS_VARIANT)
STATUS_START = $(BX_RESULTS)/6_final.odb
STATUS_FINAL_DEF = $(STATUS_RESULTS)/6_final.def
STATUS_FINAL_GDS = $(STATUS_RESULTS)/6_final.gds

STATUS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=$(STATUS_VARIANT) NUM_CORES=$(ECO_THREADS)
status_env = ECO_SDC=$(abspath $(FUNC_SDC)) ECO_WORK=$(STATUS_RESULTS)/eco_work
status_common := flow/eco/eco_load.tcl flow/bxmatch/bxmatch_spares.tcl flow/bxmatch/bxmatch_hold_slacks.tcl \
  scripts/timing_extract.tcl scripts/timing_load.tcl tools/status.mk $(FUNC_SDC)

status_patch_inputs = $(call layout_stamp,status_patch,$(status_common) flow/status/status_patch.tcl,$(ECO_THREADS))
status_hold_inputs = $(call layout_stamp,status_hold,$(status_common) flow/status/hold_rounds.tcl flow/status/status_hold.tcl,$(ECO_THREADS))

.PHONY: status-final

status-final: $(STATUS_FINAL_DEF)

# release 2.2's final report writes its 6_final.odb with the DEF
$(STATUS_RESULTS)/status_1_patch.odb: $(BX_FINAL_DEF) $(status_patch_inputs)
	mkdir -p $(STATUS_RESULTS)
	$(status_env) ECO_START=$(STATUS_START) ECO_OUT=$@.tmp \
	  $(STATUS_MAKE) run RUN_SCRIPT=$(abspath flow/status/status_patch.tcl) RUN_LOG_NAME_STEM=status_1_patch
	mv $@.tmp $@

# The constraints, slices and scan chains of release 2.2 go with the
# variant, since the stages change none of them.
$(STATUS_RESULTS)/6_1_fill.odb: $(STATUS_RESULTS)/status_1_patch.odb $(status_hold_inputs)
	$(status_env) ECO_START=$< ECO_OUT=$@.tmp \
	  $(STATUS_MAKE) run RUN_SCRIPT=$(abspath flow/status/status_hold.tcl) RUN_LOG_NAME_STEM=status_2_hold
	cp $(BX_RESULTS)/6_final.sdc $(STATUS_RESULTS)/6_1_fill.sdc
	cp $(BX_RESULTS)/6_final.sdc $(STATUS_RESULTS)/6_final.sdc
	cp $(BX_RESULTS)/slices.txt $(BX_RESULTS)/scan_chains.txt $(STATUS_RESULTS)/
	mv $@.tmp $@

$(STATUS_FINAL_DEF) $(STATUS_FINAL_GDS) &: $(STATUS_RESULTS)/6_1_fill.odb
	$(STATUS_MAKE) do-6_report do-gds

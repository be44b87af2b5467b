# Layout through OpenROAD-flow-scripts, with laypnr standing in for openroad

# The selected layout (Makefile, LAYOUT) gives the work folder and the flow
# configuration.
LAYOUT_WORK ?= $(abspath $(LAYOUT_BUILD)/flow)
LAYOUT_CONFIG ?= $(abspath $(layout_config_$(LAYOUT)))
LAYOUT_NETLIST ?= $(BUILD)/synth/kecapi_trg.v
LAYOUT_SDC ?= $(or $(FUNC_SDC),constraints/kecapi_trg_func.sdc)
LAYOUT_THREADS ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/kecapi_trg/base
LAYOUT_INPUTS = $(LAYOUT_CONFIG_FILES) $(filter-out flow/image.tcl flow/views_%.tcl flow/write_def.tcl,$(wildcard flow/*.tcl)) tools/orfs.mk

PLACED_ODB = $(LAYOUT_RESULTS)/3_place.odb
PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS = $(LAYOUT_RESULTS)/6_final.gds

# The platform sets DONT_USE_CELLS itself, so the additions go on the command
# line. DFFHQx4 has no scan twin.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist comes from synthesis, so make is told never to rebuild the
# flow's own synthesis results. The flow's stages write files that have no
# rule of their own, so the flow runs one job at a time even when the two
# layouts are made side by side (make -j2 signoff).
ORFS_MAKE = $(MAKE) -j 1 --no-print-directory -C $(LAYOUT_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(LAYOUT_THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The hook scripts are not among the flow's own dependencies, so any change
# of netlist, constraints or settings starts the layout again from scratch.
define layout_start
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports $(LAYOUT_WORK)/objects
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
endef

.PHONY: layout-floorplan layout-place layout-grt layout-final

layout-floorplan: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	$(layout_start)
	$(ORFS_MAKE) floorplan

layout-place: $(PLACED_DEF)

# The layout restarts when the content of its inputs changes, not their dates.
layout_inputs := $(call layout_stamp,layout,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_INPUTS),\
  $(LAYOUT_DONT_USE) $(LAYOUT_THREADS))

$(PLACED_DEF): $(layout_inputs) | $(LAYOUT_NETLIST)
	$(layout_start)
	$(ORFS_MAKE) place

$(PLACED_ODB): $(PLACED_DEF)

# The tree and global routing alone, to judge a floorplan before detailed
# routing.
layout-grt: $(PLACED_DEF)
	$(ORFS_MAKE) grt

# DEF of the globally routed stage, for the region report
GRT_DEF = $(LAYOUT_RESULTS)/5_1_grt.def

$(GRT_DEF): $(LAYOUT_RESULTS)/5_1_grt.odb flow/write_def.tcl
	DEF_IN_DB=$< DEF_OUT=$@.tmp laypnr -exit -no_splash -threads $(LAYOUT_THREADS) flow/write_def.tcl \
	  > $(LAYOUT_WORK)/logs/write_grt_def.log 2>&1 || { tail -5 $(LAYOUT_WORK)/logs/write_grt_def.log; exit 1; }
	mv $@.tmp $@

layout-final: $(FINAL_DEF)

$(FINAL_DEF) $(FINAL_GDS) &: $(PLACED_DEF)
	$(ORFS_MAKE) finish

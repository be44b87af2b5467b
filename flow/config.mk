# Kecapi-TRG layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = kecapi_trg
export DESIGN_NICKNAME = kecapi_trg
export PLATFORM = asap7

FLOW_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Outline
# Frozen with the RTL: the four-lane netlist's cells and the SRAMs fill 56%
# of this core, 1.3 times as tall as wide (doc/specification.rst, Floorplan).
# The margin of 1.08 um keeps every layer's tracks in step with the rows.
export DIE_AREA = 0 0 118.373 153.237
export CORE_AREA = 1.08 1.08 117.288 152.01

# Floorplan
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export SRAM_CHANNEL = 5.0
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 2.16
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)slices.tcl
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)floorplan_done.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)placed.tcl
export PLACE_DENSITY = 0.62

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_prepare.tcl
# Registers on port paths must arrive within 50 ps of the mean at SS, so the
# tree is held to 30 ps and routing gets the rest.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Repair waits for the tree, whose hook reads these constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)cts_repair.tcl
export LAYOUT_FUNC_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# Timing repair
# The margin is in ps and covers the gap between the flow's estimate and
# the extracted hold at sign-off.
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)supply_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final_corners.tcl

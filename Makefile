# Kecapi-TRG build, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD := build
STAMPS ?= $(BUILD)/stamps
THREADS ?= 4

# layout selection
# LAYOUT chooses one of the two layouts of the same netlist: release 2.0's in
# its frozen outline (frozen, the default) or the compact derivative
# (compact, doc/specification.rst, Floorplan). Every folder of the layout
# (work, stamps, views, checks, power, top test), its flow configuration,
# the floorplan check's targets and the sign-off configuration follow from
# it. Synthesis, the unit testbenches and the tables are shared.
LAYOUT ?= frozen
LAYOUTS := frozen compact
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT is $(LAYOUT); it must be one of $(LAYOUTS))
endif
layout_build_frozen := $(BUILD)
layout_build_compact := $(BUILD)/compact
# the flow configuration: release 2.0's, and the derivative's, which
# includes it and overrides the outline and the slice settings
layout_config_frozen := flow/config.mk
layout_config_compact := flow/compact/config.mk
layout_config_files_frozen := flow/config.mk
layout_config_files_compact := flow/config.mk flow/compact/config.mk
layout_signoff_frozen := kecapi_trg
layout_signoff_compact := kecapi_trg_compact
# release 2.2's readout ECO and release 2.3's status crossing ECO on each
# layout
layout_signoff_bxmatch_frozen := kecapi_trg_bxmatch
layout_signoff_bxmatch_compact := kecapi_trg_compact_bxmatch
layout_signoff_status_frozen := kecapi_trg_status
layout_signoff_status_compact := kecapi_trg_compact_status
# the committed hand-off views, power tables and spare tables
layout_views_frozen := views
layout_views_compact := views/compact
layout_views_bxmatch_frozen := views/bxmatch
layout_views_bxmatch_compact := views/compact/bxmatch
layout_views_status_frozen := views/status
layout_views_status_compact := views/compact/status
layout_power_frozen := runs/power
layout_power_compact := runs/power_compact
layout_suffix_frozen :=
layout_suffix_compact := _compact
layout_title_frozen := release 2.0's layout in its frozen outline
layout_title_compact := the compact derivative's layout
# starting utilization of the outline, in percent
layout_utilization_frozen := 56.0
layout_utilization_compact := 62.0

LAYOUT_BUILD := $(layout_build_$(LAYOUT))
LAYOUT_STAMPS := $(LAYOUT_BUILD)/stamps
LAYOUT_CONFIG_FILES := $(layout_config_files_$(LAYOUT))
LAYOUT_UTILIZATION := $(layout_utilization_$(LAYOUT))
VIEWS_COMMITTED_DIR := $(layout_views_$(LAYOUT))

SIGNOFF_CONFIG := signoff/$(layout_signoff_$(LAYOUT)).toml
BX_SIGNOFF_CONFIG := signoff/$(layout_signoff_bxmatch_$(LAYOUT)).toml
STATUS_SIGNOFF_CONFIG := signoff/$(layout_signoff_status_$(LAYOUT)).toml
SIGNOFF_COMMON := signoff/kecapi_trg.common.toml signoff/kecapi_trg.base.toml
SIGNOFF_LIMITS := signoff/$(layout_signoff_$(LAYOUT)).limits.toml
FUNC_SDC := constraints/kecapi_trg_func.sdc
SHIFT_SDC := constraints/kecapi_trg_shift.sdc

# LANES is left to the RTL default unless it is given on the command line.
LANES ?=

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# content stamps
# $(call content_stamp,NAME,FILES,WORDS) names a stamp file whose date moves
# only when the content of FILES or the WORDS change. A stage that depends on
# it is redone after a real change, and never after a bare touch or checkout.
# $(call layout_stamp,NAME,FILES,WORDS) is the same in the selected layout's
# stamp folder.
# The new sum has a name of its own for each make, so that makes side by side
# on one layout do not take each other's.
define stamp_in
$(shell mkdir -p $(1); \
  { sha256sum $(3) 2>&1; echo '$(4)'; } > $(1)/$(2).new.$$$$; \
  if cmp -s $(1)/$(2).new.$$$$ $(1)/$(2).sum; then rm $(1)/$(2).new.$$$$; \
  else mv $(1)/$(2).new.$$$$ $(1)/$(2).sum; fi)$(1)/$(2).sum
endef
content_stamp = $(call stamp_in,$(STAMPS),$(1),$(2),$(3))
layout_stamp = $(call stamp_in,$(LAYOUT_STAMPS),$(1),$(2),$(3))

# A built file is replaced only when its content differs, so that the stages
# after it keep their dates.
define update_if_changed
cmp -s $(1) $(2) || cp $(1) $(2)
endef

.PHONY: tables bench synth equivalence early floorplan-check ci signoff picture eco-picture bxmatch-picture clean

# cosh and cos tables
tables_inputs := $(call content_stamp,tables,model/gen_tables.tcl rtl/kt_tables_pkg.sv)

tables: $(STAMPS)/tables.done

$(STAMPS)/tables.done: $(tables_inputs)
	tclsh model/gen_tables.tcl $(STAMPS)/kt_tables_pkg.sv
	$(call update_if_changed,$(STAMPS)/kt_tables_pkg.sv,rtl/kt_tables_pkg.sv)
	touch $@

# testbench on the RTL
bench_inputs := $(call layout_stamp,bench,$(RTL_FILES) $(BENCH_FILES) design.json \
  $(SIGNOFF_CONFIG) $(SIGNOFF_COMMON) $(SIGNOFF_LIMITS) tests/models/fakeram_256x64.sv)

# Coverage joined the list at RTL freeze (runs/rtl_freeze.rst).
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench: $(LAYOUT_STAMPS)/bench.done

$(LAYOUT_STAMPS)/bench.done: $(bench_inputs)
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(LAYOUT_BUILD)/signoff-bench -j $(THREADS)
	touch $@

# the bench fails without its REVISION define and on a value that the RTL
# does not read, and passes with design.json's value
.PHONY: bench-revision-bad
bench-revision-bad:
	JOBS=$(THREADS) sh scripts/bench_revision_bad.sh

# layout through placement and on to GDS
-include tools/orfs.mk

# scripted ECO on the routed layout
-include tools/eco.mk
-include tools/bxmatch.mk
-include tools/status.mk

# the patch sets of releases 2.2 and 2.3 on copies of the sources
include eco/bxmatch.mk
include eco/status.mk

# the project's own checks on the routed layout
include scripts/checks.mk

# power breakdown of the release layout on the workload
include scripts/power.mk

# synthesis, and equivalence of the placed netlist with the RTL
include tools/synth.mk

# hand-off views of the routed block
include tools/views.mk

# unit testbenches
include tools/unit.mk
-include tools/top.mk

# release 2.2's ECO layout: hand-off views, the own checks and the spare
# tables, as for the release 2.0 layout
BX_VIEWS_DIR := $(abspath $(LAYOUT_BUILD)/views-bxmatch)

.PHONY: bxmatch-bench bxmatch-views bxmatch-views-update bxmatch-checks bxmatch-spares-table bxmatch-spares-bad

bxmatch-views: $(BX_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(BX_VIEWS_DIR) VIEWS_LAYOUT=$(BX_RESULTS)

bxmatch-views-update: $(BX_FINAL_GDS)
	$(MAKE) --no-print-directory views-update VIEWS_DIR=$(BX_VIEWS_DIR) VIEWS_LAYOUT=$(BX_RESULTS) \
	  VIEWS_COMMITTED_DIR=$(layout_views_bxmatch_$(LAYOUT))

bxmatch-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(BX_RESULTS) CHECKS_DIR=$(LAYOUT_BUILD)/checks-bxmatch

bxmatch-spares-table: $(BX_FINAL_DEF)
	$(MAKE) --no-print-directory spares-csv CHECKS_RESULTS=$(BX_RESULTS) CHECKS_DIR=$(LAYOUT_BUILD)/checks-bxmatch \
	  SPARES_TABLE=doc/spares$(layout_suffix_$(LAYOUT))_bxmatch.csv \
	  SPARES_REVISION_TABLE=doc/revision_ties$(layout_suffix_$(LAYOUT))_bxmatch.csv \
	  SPARES_TITLE="release 2.2 on $(layout_title_$(LAYOUT))"

bxmatch-spares-bad: $(BX_FINAL_DEF)
	$(MAKE) --no-print-directory spares-revision-bad CHECKS_RESULTS=$(BX_RESULTS) CHECKS_DIR=$(LAYOUT_BUILD)/checks-bxmatch

# routed length of the nets that release 2.2 made or changed, committed as
# runs/bxmatch_wires.csv and runs/bxmatch_wires_compact.csv
BX_WIRES := runs/bxmatch_wires$(layout_suffix_$(LAYOUT)).csv
BX_WIRE_NETS := 'bxmatch_.*' 'rdo_req_bx\[(8|9|10|11)\]'

.PHONY: bxmatch-wires

bxmatch-wires: $(BX_FINAL_DEF) scripts/net_lengths.py
	{ echo "# Routed nets of release 2.2 on $(layout_title_$(LAYOUT)). Generated by scripts/net_lengths.py (make bxmatch-wires) from its final DEF; do not edit."; \
	  python3 scripts/net_lengths.py --def $(BX_FINAL_DEF) $(addprefix --net ,$(BX_WIRE_NETS)); } > $(BX_WIRES)

# setup and hold slack of release 2.2's new paths at SS and FF (func mode),
# committed as runs/bxmatch_paths.txt and runs/bxmatch_paths_compact.txt;
# reads the parasitics and Liberty copies that make bxmatch-checks wrote.
# BX_PATHS_DEF=other.def reports on another layout (a base layout fails).
BX_PATHS := runs/bxmatch_paths$(layout_suffix_$(LAYOUT)).txt
BX_PATHS_DEF ?= $(BX_FINAL_DEF)
BX_PATHS_DIR := $(LAYOUT_BUILD)/checks-bxmatch/timing

.PHONY: bxmatch-paths

bxmatch-paths: scripts/bxmatch_paths.tcl
	test -s $(BX_PATHS_DIR)/kecapi_trg.spef || { echo "no parasitics: run make bxmatch-checks first"; exit 1; }
	mkdir -p $(BX_PATHS_DIR)/paths
	for corner in ss ff; do \
	  case $$corner in ss) libs='$(call timing_libs,ss,$(BX_PATHS_DIR))';; ff) libs='$(call timing_libs,ff,$(BX_PATHS_DIR))';; esac; \
	  TIMING_DEF=$(BX_PATHS_DEF) TIMING_SPEF=$(BX_PATHS_DIR)/kecapi_trg.spef TIMING_LIBS="$$libs" \
	    TIMING_SDC=constraints/kecapi_trg_func.sdc TIMING_CORNER=$${corner^^} \
	    $(CHECKS_OPENROAD) scripts/bxmatch_paths.tcl > $(BX_PATHS_DIR)/paths/$$corner.log 2>&1 \
	    || { tail -3 $(BX_PATHS_DIR)/paths/$$corner.log; exit 1; }; \
	  grep -q '^bxmatch paths: done' $(BX_PATHS_DIR)/paths/$$corner.log || exit 1; \
	done
	{ echo "# Slack in ps of release 2.2's new paths on $(layout_title_$(LAYOUT)), func mode, sign-off extraction."; \
	  echo "# Generated by scripts/bxmatch_paths.tcl (make bxmatch-paths) from the final DEF; do not edit."; \
	  grep -h '^path ' $(BX_PATHS_DIR)/paths/ss.log $(BX_PATHS_DIR)/paths/ff.log; } > $(BX_PATHS)

# release 2.3's layout: hand-off views, the own checks, the spare tables
# and the routed length of the nets it made, as for release 2.2
STATUS_VIEWS_DIR := $(abspath $(LAYOUT_BUILD)/views-status)
STATUS_WIRES := runs/status_wires$(layout_suffix_$(LAYOUT)).csv

.PHONY: status-views status-views-update status-checks status-spares-table status-wires

status-views: $(STATUS_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(STATUS_VIEWS_DIR) VIEWS_LAYOUT=$(STATUS_RESULTS)

status-views-update: $(STATUS_FINAL_GDS)
	$(MAKE) --no-print-directory views-update VIEWS_DIR=$(STATUS_VIEWS_DIR) VIEWS_LAYOUT=$(STATUS_RESULTS) \
	  VIEWS_COMMITTED_DIR=$(layout_views_status_$(LAYOUT))

status-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(STATUS_RESULTS) CHECKS_DIR=$(LAYOUT_BUILD)/checks-status

status-spares-table: $(STATUS_FINAL_DEF)
	$(MAKE) --no-print-directory spares-csv CHECKS_RESULTS=$(STATUS_RESULTS) CHECKS_DIR=$(LAYOUT_BUILD)/checks-status \
	  SPARES_TABLE=doc/spares$(layout_suffix_$(LAYOUT))_status.csv \
	  SPARES_REVISION_TABLE=doc/revision_ties$(layout_suffix_$(LAYOUT))_status.csv \
	  SPARES_TITLE="release 2.3 on $(layout_title_$(LAYOUT))"

status-wires: $(STATUS_FINAL_DEF) scripts/net_lengths.py
	{ echo "# Routed nets that release 2.3 made on $(layout_title_$(LAYOUT)). Generated by scripts/net_lengths.py (make status-wires) from its final DEF; do not edit."; \
	  python3 scripts/net_lengths.py --def $(STATUS_FINAL_DEF) --net 'status_.*'; } > $(STATUS_WIRES)

# The testbench, coverage and mutants of the patched copy, once for both ECO
# layouts, which read the same copy.
bxmatch_bench_inputs := $(call content_stamp,bxmatch_bench,eco/design.json signoff/kecapi_trg_bxmatch.toml \
  signoff/kecapi_trg.limits.toml signoff/kecapi_trg.common.toml signoff/kecapi_trg.eco.toml tests/models/fakeram_256x64.sv)

bxmatch-bench: $(STAMPS)/bxmatch_bench.done

$(STAMPS)/bxmatch_bench.done: $(bxmatch_bench_inputs) $(STAMPS)/eco_src.done
	signoff run signoff/kecapi_trg_bxmatch.toml --only $(BENCH_CHECKS) --out $(BUILD)/bxmatch/signoff-bench -j $(THREADS)
	touch $@

# layout picture for the README and the run records
PICTURE ?= $(LAYOUT_BUILD)/img/layout.png
PICTURE_WIRE_LAYER ?= 70
picture_run = PICTURE_GDS=$(1)/6_final.gds PICTURE_DEF=$(1)/6_final.def PICTURE_SLICES=$(1)/slices.txt \
	  PICTURE_MACRO_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  PICTURE_WIRE_LAYER=$(PICTURE_WIRE_LAYER) PICTURE_SPARES=$(3) PICTURE_OUT=$(2) $${PYTHON_EXE:-python3} flow/picture.py

picture: $(FINAL_GDS) flow/picture.py
	mkdir -p $(dir $(PICTURE))
	$(call picture_run,$(LAYOUT_RESULTS),$(PICTURE),0)

# the release layout, with the spare cells marked
ECO_PICTURE ?= $(LAYOUT_BUILD)/img/layout_eco.png

eco-picture: $(ECO_FINAL_GDS) flow/picture.py
	mkdir -p $(dir $(ECO_PICTURE))
	$(call picture_run,$(ECO_RESULTS),$(ECO_PICTURE),1)

# the release 2.2 layout, with the spare cells marked
BX_PICTURE ?= $(LAYOUT_BUILD)/img/layout_bxmatch.png

bxmatch-picture: $(BX_FINAL_GDS) flow/picture.py
	mkdir -p $(dir $(BX_PICTURE))
	$(call picture_run,$(BX_RESULTS),$(BX_PICTURE),1)

# the release 2.3 layout, with the spare cells marked
STATUS_PICTURE ?= $(LAYOUT_BUILD)/img/layout_status.png

.PHONY: status-picture

status-picture: $(STATUS_FINAL_GDS) flow/picture.py
	mkdir -p $(dir $(STATUS_PICTURE))
	$(call picture_run,$(STATUS_RESULTS),$(STATUS_PICTURE),1)

# constraints and taps on the placed design
early_inputs := $(call layout_stamp,early,$(FUNC_SDC) $(SHIFT_SDC) \
  $(SIGNOFF_CONFIG) $(SIGNOFF_COMMON) $(SIGNOFF_LIMITS) design.json)

early: $(LAYOUT_STAMPS)/early.done

$(LAYOUT_STAMPS)/early.done: $(early_inputs) $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(LAYOUT_BUILD)/signoff-early -j $(THREADS)
	touch $@

# floorplan, pin, SRAM, scan and slice targets on the placed design
floorplan_inputs := $(call layout_stamp,floorplan,$(LAYOUT_CONFIG_FILES) scripts/check_floorplan.tcl \
  scripts/check_count.tcl,$(LAYOUT_UTILIZATION))

floorplan-check: $(LAYOUT_STAMPS)/floorplan.done

$(LAYOUT_STAMPS)/floorplan.done: $(floorplan_inputs) $(PLACED_DEF) $(LAYOUT_NETLIST)
	CHECK_DEF=$(PLACED_DEF) CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_SLICES=$(LAYOUT_RESULTS)/slices.txt \
	  CHECK_CONFIG='$(LAYOUT_CONFIG_FILES)' CHECK_UTILIZATION=$(LAYOUT_UTILIZATION) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	touch $@

# density, overflow and routing demand by region at placement and at global
# route (scripts/region_report.py), after make layout-grt or layout-final
REGIONS_DIR := $(LAYOUT_BUILD)/regions
REGIONS_PLATFORM := $(FLOW_HOME)/platforms/asap7/lef
region_report = python3 scripts/region_report.py \
  $(foreach flavour,L R SL,--lef $(REGIONS_PLATFORM)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  --lef $(REGIONS_PLATFORM)/fakeram_256x64.lef --slices $(LAYOUT_RESULTS)/slices.txt

.PHONY: region-report

region-report: $(PLACED_DEF) $(GRT_DEF) scripts/region_report.py
	mkdir -p $(REGIONS_DIR)
	$(region_report) --def $(PLACED_DEF) --label $(LAYOUT)-place --out $(REGIONS_DIR)/place.csv
	$(region_report) --def $(GRT_DEF) --guide $(LAYOUT_RESULTS)/route.guide \
	  --congestion $(LAYOUT_WORK)/reports/asap7/kecapi_trg/base/congestion_post_recover_power.rpt \
	  --label $(LAYOUT)-grt --out $(REGIONS_DIR)/grt.csv

# continuous integration
# Each step is a make of its own, so that the content stamps of a later step
# are taken after the earlier one has written its files. The testbench and
# the unit testbenches do not depend on the layout and run once. Placement,
# equivalence of the placed netlist, the early sign-off and the floorplan
# check run for each layout, the two layouts side by side.
.PHONY: $(addprefix ci-,$(LAYOUTS))

ci:
	$(MAKE) bench
	$(MAKE) status-bench
	$(MAKE) -j $(THREADS) unit
	$(MAKE) synth
	$(MAKE) -j 2 $(addprefix ci-,$(LAYOUTS))

$(addprefix ci-,$(LAYOUTS)): ci-%:
	$(MAKE) layout-place LAYOUT=$*
	$(MAKE) equivalence early floorplan-check LAYOUT=$*

# full sign-off of both layouts: synthesis of the RTL, then for each layout
# the base layout, the ECO stages on the routed database, the hand-off
# views, the sign-off run and the own checks. make -j2 signoff runs the two
# layouts side by side. SIGNOFF_ARGS=--release adds the release bars.
SIGNOFF_ARGS ?=

.PHONY: signoff-layout $(addprefix signoff-,$(LAYOUTS))

signoff:
	$(MAKE) synth
	$(MAKE) status-src
	$(MAKE) synth-status
	$(MAKE) $(addprefix signoff-,$(LAYOUTS))

$(addprefix signoff-,$(LAYOUTS)): signoff-%:
	$(MAKE) signoff-layout LAYOUT=$*

# sign-off of the selected layout: release 2.0's design on it, then
# release 2.3's ECO of it, which starts from release 2.2's layout
signoff-layout:
	$(MAKE) layout-final
	$(MAKE) eco-final
	$(MAKE) eco-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) status-final && $(MAKE) status-views || status=1; \
	signoff run $(STATUS_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	$(MAKE) status-checks || status=1; \
	exit $$status

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(BUILD)/signoff-* $(BUILD)/unit $(BUILD)/checks $(BUILD)/checks-eco \
	  $(layout_build_compact)

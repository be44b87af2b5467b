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
# release 2.4's ECO on each layout
layout_signoff_shortreset_frozen := kecapi_trg_shortreset
layout_signoff_shortreset_compact := kecapi_trg_compact_shortreset
# the committed hand-off views, power tables and spare tables
layout_views_frozen := views
layout_views_compact := views/compact
layout_views_shortreset_frozen := views/shortreset
layout_views_shortreset_compact := views/compact/shortreset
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
SHORTRESET_SIGNOFF_CONFIG := signoff/$(layout_signoff_shortreset_$(LAYOUT)).toml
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

.PHONY: tables bench synth equivalence early floorplan-check ci signoff picture eco-picture clean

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
-include tools/shortreset.mk

# the patch sets of releases 2.2 to 2.4 on copies of the sources
include eco/bxmatch.mk
include eco/status.mk
include eco/shortreset.mk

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

# release 2.4's layout: hand-off views, the own checks, the spare tables
# and the routed length of the nets it made
SHORTRESET_VIEWS_DIR := $(abspath $(LAYOUT_BUILD)/views-shortreset)
SHORTRESET_WIRES := runs/shortreset_wires$(layout_suffix_$(LAYOUT)).csv

.PHONY: shortreset-views shortreset-views-update shortreset-checks shortreset-spares-table shortreset-wires

shortreset-views: $(SHORTRESET_FINAL_GDS)
	$(MAKE) --no-print-directory views VIEWS_DIR=$(SHORTRESET_VIEWS_DIR) VIEWS_LAYOUT=$(SHORTRESET_RESULTS)

shortreset-views-update: $(SHORTRESET_FINAL_GDS)
	$(MAKE) --no-print-directory views-update VIEWS_DIR=$(SHORTRESET_VIEWS_DIR) VIEWS_LAYOUT=$(SHORTRESET_RESULTS) \
	  VIEWS_COMMITTED_DIR=$(layout_views_shortreset_$(LAYOUT))

shortreset-checks:
	$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(SHORTRESET_RESULTS) CHECKS_DIR=$(LAYOUT_BUILD)/checks-shortreset

shortreset-spares-table: $(SHORTRESET_FINAL_DEF)
	$(MAKE) --no-print-directory spares-csv CHECKS_RESULTS=$(SHORTRESET_RESULTS) CHECKS_DIR=$(LAYOUT_BUILD)/checks-shortreset \
	  SPARES_TABLE=doc/spares$(layout_suffix_$(LAYOUT))_shortreset.csv \
	  SPARES_REVISION_TABLE=doc/revision_ties$(layout_suffix_$(LAYOUT))_shortreset.csv \
	  SPARES_TITLE="release 2.4 on $(layout_title_$(LAYOUT))"

shortreset-wires: $(SHORTRESET_FINAL_DEF) scripts/net_lengths.py
	{ echo "# Routed nets that release 2.4 made on $(layout_title_$(LAYOUT)). Generated by scripts/net_lengths.py (make shortreset-wires) from its final DEF; do not edit."; \
	  python3 scripts/net_lengths.py --def $(SHORTRESET_FINAL_DEF) --net 'shortreset_.*'; } > $(SHORTRESET_WIRES)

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

# the release 2.4 layout, with the spare cells marked
SHORTRESET_PICTURE ?= $(LAYOUT_BUILD)/img/layout_shortreset.png

.PHONY: shortreset-picture

shortreset-picture: $(SHORTRESET_FINAL_GDS) flow/picture.py
	mkdir -p $(dir $(SHORTRESET_PICTURE))
	$(call picture_run,$(SHORTRESET_RESULTS),$(SHORTRESET_PICTURE),1)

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
	$(MAKE) shortreset-bench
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
	$(MAKE) shortreset-src
	$(MAKE) synth-shortreset
	$(MAKE) $(addprefix signoff-,$(LAYOUTS))

$(addprefix signoff-,$(LAYOUTS)): signoff-%:
	$(MAKE) signoff-layout LAYOUT=$*

# sign-off of the selected layout: release 2.0's design on it, then
# release 2.4's ECO of it, which starts from release 2.3's layout
signoff-layout:
	$(MAKE) layout-final
	$(MAKE) eco-final
	$(MAKE) eco-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) shortreset-final && $(MAKE) shortreset-views || status=1; \
	signoff run $(SHORTRESET_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	$(MAKE) shortreset-checks || status=1; \
	exit $$status

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(BUILD)/signoff-* $(BUILD)/unit $(BUILD)/checks $(BUILD)/checks-eco \
	  $(layout_build_compact)

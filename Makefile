# Kecapi-TRG build, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD := build
STAMPS ?= $(BUILD)/stamps
THREADS ?= 4
SIGNOFF_CONFIG := signoff/kecapi_trg.toml
SIGNOFF_COMMON := signoff/kecapi_trg.common.toml
SIGNOFF_LIMITS := signoff/kecapi_trg.limits.toml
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
define content_stamp
$(shell mkdir -p $(STAMPS); \
  { sha256sum $(2) 2>&1; echo '$(3)'; } > $(STAMPS)/$(1).new; \
  if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).new; \
  else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; fi)$(STAMPS)/$(1).sum
endef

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
bench_inputs := $(call content_stamp,bench,$(RTL_FILES) $(BENCH_FILES) design.json \
  $(SIGNOFF_CONFIG) $(SIGNOFF_COMMON) $(SIGNOFF_LIMITS) tests/models/fakeram_256x64.sv)

# Coverage joined the list at RTL freeze (runs/rtl_freeze.rst).
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench: $(STAMPS)/bench.done

$(STAMPS)/bench.done: $(bench_inputs)
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench -j $(THREADS)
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

# layout picture for the README and the run records
PICTURE ?= $(BUILD)/img/layout.png
PICTURE_WIRE_LAYER ?= 70
picture_run = PICTURE_GDS=$(1)/6_final.gds PICTURE_DEF=$(1)/6_final.def PICTURE_SLICES=$(1)/slices.txt \
	  PICTURE_MACRO_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  PICTURE_WIRE_LAYER=$(PICTURE_WIRE_LAYER) PICTURE_SPARES=$(3) PICTURE_OUT=$(2) $${PYTHON_EXE:-python3} flow/picture.py

picture: $(FINAL_GDS) flow/picture.py
	mkdir -p $(dir $(PICTURE))
	$(call picture_run,$(LAYOUT_RESULTS),$(PICTURE),0)

# the release layout, with the spare cells marked
ECO_PICTURE ?= $(BUILD)/img/layout_eco.png

eco-picture: $(ECO_FINAL_GDS) flow/picture.py
	mkdir -p $(dir $(ECO_PICTURE))
	$(call picture_run,$(ECO_RESULTS),$(ECO_PICTURE),1)

# constraints and taps on the placed design
early_inputs := $(call content_stamp,early,$(FUNC_SDC) $(SHIFT_SDC) \
  $(SIGNOFF_CONFIG) $(SIGNOFF_COMMON) $(SIGNOFF_LIMITS) design.json)

early: $(STAMPS)/early.done

$(STAMPS)/early.done: $(early_inputs) $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early -j $(THREADS)
	touch $@

# floorplan, pin, SRAM, scan and slice targets on the placed design
floorplan_inputs := $(call content_stamp,floorplan,flow/config.mk scripts/check_floorplan.tcl scripts/check_count.tcl)

floorplan-check: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(floorplan_inputs) $(PLACED_DEF) $(LAYOUT_NETLIST)
	CHECK_DEF=$(PLACED_DEF) CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_SLICES=$(LAYOUT_RESULTS)/slices.txt \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	touch $@

# continuous integration
# Each step is a make of its own, so that the content stamps of a later step
# are taken after the earlier one has written its files.
ci:
	$(MAKE) bench
	$(MAKE) -j $(THREADS) unit
	$(MAKE) synth
	$(MAKE) layout-place
	$(MAKE) equivalence early floorplan-check

# full sign-off of release 2.0: synthesis of the RTL, the base layout, the
# ECO stages on the routed database, the hand-off views, the sign-off run
# and the own checks. SIGNOFF_ARGS=--release adds the release bars.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) synth
	$(MAKE) layout-final
	$(MAKE) eco-final
	$(MAKE) eco-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(BUILD)/signoff-* $(BUILD)/unit $(BUILD)/checks $(BUILD)/checks-eco

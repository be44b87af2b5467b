# Hand-off views of the routed block, written by laypnr and checked in
# OpenROAD and OpenSTA

VIEWS_DIR ?= $(abspath build/views)
VIEWS_LAYOUT ?= $(LAYOUT_RESULTS)
# Each session takes seconds, so make -j runs them side by side instead.
VIEWS_THREADS ?= 1
VIEWS_MODES := func shift
VIEWS_CORNERS := ss ff tt

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_RC_RULES = $(VIEWS_PLATFORM)/rcx_patterns.rules

# Liberty of one corner: the cells of the three Vt flavors in use, and the
# SRAM's typical view, which is the only one it has.
views_code_ss := SS
views_code_ff := FF
views_code_tt := TT
views_cell_libs := AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz \
  SEQ_@_220123.lib SIMPLE_@_211120.lib.gz
views_libs = $(foreach vt,L R SL,$(foreach file,$(views_cell_libs),\
  $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst @,$(vt)VT_$(views_code_$(1))_nldm,$(file)))) \
  $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib

VIEWS_LAYOUT_FILES := $(addprefix $(VIEWS_DIR)/kecapi_trg.,v spef lef)
VIEWS_TIMING_FILES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/kecapi_trg_$(mode)_$(corner).lib))
VIEWS_FILES := $(VIEWS_DIR)/kecapi_trg.gds $(VIEWS_LAYOUT_FILES) $(VIEWS_TIMING_FILES) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/kecapi_trg_$(mode).sdc)
VIEWS_CHECKS := $(VIEWS_DIR)/check/lef.rpt \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/check/$(mode)_$(corner).rpt))

LAYPNR_VIEWS = laypnr -threads $(VIEWS_THREADS) -exit

.PHONY: views

views: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@grep -h 'check' $(VIEWS_CHECKS)

# GDS, netlist, parasitics and LEF
# The flow writes 6_final.odb together with the GDS, which is the file that
# has a rule.
$(VIEWS_DIR)/kecapi_trg.gds: $(VIEWS_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_LAYOUT_FILES) &: $(VIEWS_LAYOUT)/6_final.gds flow/views_layout.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DB=$(VIEWS_LAYOUT)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_RC_RULES=$(VIEWS_RC_RULES) \
	  $(LAYPNR_VIEWS) flow/views_layout.tcl > $(VIEWS_DIR)/logs/layout.log 2>&1

# Constraints of each mode, as committed
$(VIEWS_DIR)/kecapi_trg_%.sdc: constraints/kecapi_trg_%.sdc
	mkdir -p $(@D)
	cp $< $@

# One laypnr session for each mode and corner. With several corners loaded,
# a view can take the slow corner's clock-to-output.
define views_timing_rule
$(VIEWS_DIR)/kecapi_trg_$(1)_$(2).lib: $(VIEWS_DIR)/kecapi_trg.spef constraints/kecapi_trg_$(1).sdc flow/views_timing.tcl
	VIEWS_DB=$(VIEWS_LAYOUT)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/kecapi_trg.spef \
	  VIEWS_SDC=constraints/kecapi_trg_$(1).sdc VIEWS_LIBS='$(call views_libs,$(2))' \
	  VIEWS_LIBRARY=kecapi_trg_$(1)_$(2) VIEWS_OUT=$$@ \
	  $(LAYPNR_VIEWS) flow/views_timing.tcl > $(VIEWS_DIR)/logs/timing_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_timing_rule,$(mode),$(corner)))))

# checks
$(VIEWS_DIR)/check/lef.rpt: $(VIEWS_DIR)/kecapi_trg.lef $(VIEWS_DIR)/kecapi_trg_func_ss.lib flow/views_check_lef.tcl
	mkdir -p $(@D)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  openroad -exit -no_init -no_splash flow/views_check_lef.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

define views_flat_rule
$(VIEWS_DIR)/check/flat_$(1).txt: $(VIEWS_DIR)/kecapi_trg.v $(VIEWS_DIR)/kecapi_trg.spef flow/views_check_timing.tcl
	mkdir -p $$(@D)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(1) VIEWS_CHECK=flat VIEWS_LIBS='$(call views_libs,$(1))' \
	  sta -no_splash -exit flow/views_check_timing.tcl > $(VIEWS_DIR)/logs/flat_$(1).log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/logs/flat_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_flat_rule,$(corner))))

define views_check_rule
$(VIEWS_DIR)/check/$(1)_$(2).rpt: $(VIEWS_DIR)/check/flat_$(2).txt $(VIEWS_DIR)/kecapi_trg_$(1)_$(2).lib
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(2) VIEWS_MODE=$(1) VIEWS_CHECK=model \
	  sta -no_splash -exit flow/views_check_timing.tcl 2>&1 | grep -v '^Warning' > $$@.log \
	  || { tail -30 $$@.log; exit 1; }
	mv $$@.log $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_check_rule,$(mode),$(corner)))))

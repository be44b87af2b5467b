# Synthesis with gatesyn and equivalence with eqcheck, included by the Makefile

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIB := $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/kecapi_trg.v
SYNTH_SDC := $(SYNTH_DIR)/kecapi_trg.sdc

synth_inputs := $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,LANES=$(LANES))

synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(synth_inputs)
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	SYNTH_DIR=$(SYNTH_DIR)/run SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) LANES=$(LANES) \
	RTL_FILES="$(RTL_FILES)" gatesyn --run-record $(SYNTH_DIR)/run/synth.run.json tools/synth.tcl \
	  > $(SYNTH_DIR)/run/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/run/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-2]\]' $(SYNTH_DIR)/run/synth.log
	$(call update_if_changed,$(SYNTH_DIR)/run/kecapi_trg.sdc,$(SYNTH_SDC))
	$(call update_if_changed,$(SYNTH_DIR)/run/kecapi_trg.v,$(SYNTH_NETLIST))
	touch $@

$(SYNTH_NETLIST) $(SYNTH_SDC): $(STAMPS)/synth.done ;

# equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
# The placed netlist is the selected layout's, so each layout has its own
# folder and stamps.
EQ_DIR := $(LAYOUT_BUILD)/eqcheck
EQ_IN := $(EQ_DIR)/in

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY := [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBS) $(SRAM_LIB)))]

eq_reference := $(call layout_stamp,eq-reference,$(RTL_FILES),LANES=$(LANES))
eq_placed := $(call layout_stamp,eq-placed,tools/eqcheck/placed_netlist.tcl tools/eqcheck/drop_ports.tcl)

equivalence: $(LAYOUT_STAMPS)/eqcheck.done

$(LAYOUT_STAMPS)/eq-reference.done: $(eq_reference)
	mkdir -p $(EQ_DIR)/reference $(EQ_IN)
	gatesyn ref --top kecapi_trg $(if $(LANES),-G LANES=$(LANES)) \
	  $(addprefix --lib ,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(SRAM_LIB)) \
	  --remove-port scan_out --findings $(EQ_DIR)/reference/findings.txt \
	  -o $(EQ_DIR)/reference/kecapi_trg.ref.v $(RTL_FILES)
	$(call update_if_changed,$(EQ_DIR)/reference/kecapi_trg.ref.v,$(EQ_IN)/kecapi_trg.ref.v)
	$(call update_if_changed,$(EQ_DIR)/reference/kecapi_trg.ref.v.boxes,$(EQ_IN)/kecapi_trg.ref.v.boxes)
	touch $@

$(LAYOUT_STAMPS)/eq-placed.done: $(eq_placed) $(PLACED_ODB)
	mkdir -p $(EQ_DIR)/placed $(EQ_IN)
	PLACED_ODB=$(PLACED_ODB) NETLIST_OUT=$(EQ_DIR)/placed/kecapi_trg.v \
	  laypnr -exit -no_splash -threads $(THREADS) -log $(EQ_DIR)/placed/netlist.log tools/eqcheck/placed_netlist.tcl
	tclsh tools/eqcheck/drop_ports.tcl $(EQ_DIR)/placed/kecapi_trg.v $(EQ_DIR)/placed/without_scan_out.v scan_out
	$(call update_if_changed,$(EQ_DIR)/placed/without_scan_out.v,$(EQ_IN)/placed.v)
	touch $@

$(EQ_IN)/kecapi_trg.ref.v: $(LAYOUT_STAMPS)/eq-reference.done ;
$(EQ_IN)/placed.v: $(LAYOUT_STAMPS)/eq-placed.done ;

# The hints come from the synthesis run, so the placed design must have
# started from the current netlist.
$(LAYOUT_STAMPS)/eqcheck.done: $(EQ_IN)/kecapi_trg.ref.v $(EQ_IN)/placed.v $(SYNTH_NETLIST) tools/eqcheck/kecapi_trg.yaml
	cmp -s $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || \
	  { echo "the placed design was not built from $(SYNTH_NETLIST); run make layout-place first"; exit 1; }
	rm -rf $(EQ_IN)/stages
	cp -r $(SYNTH_DIR)/run/stages $(EQ_IN)/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/kecapi_trg.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml
	touch $@

# synthesis of a release's patched copy, the reference of its layouts'
# equivalence: $(call synth_copy,FOLDER,DESIGN FILE)
define synth_copy
rm -rf $(1)/run
mkdir -p $(1)/run
SYNTH_DIR=$(1)/run SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) LANES=$(LANES) \
RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(2)"))["files"]))')" \
gatesyn --run-record $(1)/run/synth.run.json tools/synth.tcl \
  > $(1)/run/synth.log 2>&1 || { tail -20 $(1)/run/synth.log; exit 1; }
grep -E '^Note: \[FLOW-04[0-2]\]' $(1)/run/synth.log
$(call update_if_changed,$(1)/run/kecapi_trg.v,$(1)/kecapi_trg.v)
touch $(1)/synth.done
endef

# release 2.4 (make shortreset-src)
SHORTRESET_SYNTH_DIR := $(BUILD)/shortreset/synth
SHORTRESET_SYNTH_NETLIST := $(SHORTRESET_SYNTH_DIR)/kecapi_trg.v

.PHONY: synth-shortreset

synth-shortreset: $(SHORTRESET_SYNTH_DIR)/synth.done

$(SHORTRESET_SYNTH_DIR)/synth.done: $(STAMPS)/shortreset_src.done $(call content_stamp,synth_shortreset,eco/shortreset/design.json $(FUNC_SDC) tools/synth.tcl,LANES=$(LANES))
	$(call synth_copy,$(SHORTRESET_SYNTH_DIR),eco/shortreset/design.json)

$(SHORTRESET_SYNTH_NETLIST): $(SHORTRESET_SYNTH_DIR)/synth.done ;

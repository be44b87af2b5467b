# Unit testbenches in Verilator, each built and run in its own folder under build/unit

UNIT_DIR ?= $(or $(BUILD),build)/unit
UNIT_SEED ?= 1
UNIT_TIME_LIMIT ?= 600

# Source folders and the design file of the bench defines. A patched copy of
# the sources is tested by giving its folders, its design file and its
# UNIT_DEFINES.
UNIT_TESTS ?= tests/unit
UNIT_RTL ?= rtl
UNIT_MODELS ?= tests/models
UNIT_DESIGN ?= design.json
UNIT_BENCHES := $(basename $(notdir $(wildcard $(UNIT_TESTS)/*_tb.sv)))

# Modules are found by file name in the RTL and model folders. The packages are
# read first because the testbenches import them, and the models of the ICG
# and tie cells are named after the cells, not their files, so they are
# always given.
UNIT_SOURCES := $(wildcard $(UNIT_RTL)/*.sv $(UNIT_MODELS)/*.sv)
UNIT_FIRST := $(UNIT_RTL)/kt_pkg.sv $(UNIT_RTL)/kt_tables_pkg.sv $(UNIT_MODELS)/asap7_icg.sv $(UNIT_MODELS)/asap7_tie.sv

# Some testbenches carry a timescale and the RTL does not, so every module
# gets 1ns/1ps. The testbenches take the bench defines of design.json (the
# REVISION value that kt_apb_regs_tb expects).
UNIT_DEFINES := $(shell python3 scripts/bench_sources.py --defines)
UNIT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 1 \
  -y $(UNIT_RTL) -y $(UNIT_MODELS) +libext+.sv $(UNIT_DEFINES)

UNIT_BINARIES := $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench)/obj/sim)
UNIT_RUNS := $(addprefix unit/,$(UNIT_BENCHES))

.PHONY: unit unit-cdc $(UNIT_RUNS)

# Every bench runs, even after another one has failed.
unit:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(UNIT_RUNS)

unit-cdc: unit/kt_cdc_tb

# build
$(UNIT_BINARIES): $(UNIT_DIR)/%/obj/sim: $(UNIT_TESTS)/%.sv $(UNIT_SOURCES) tools/unit.mk $(UNIT_DESIGN)
	@mkdir -p $(UNIT_DIR)/$*
	@$(UNIT_VERILATOR) --top-module $* --Mdir $(UNIT_DIR)/$*/obj -o sim $(UNIT_FIRST) $< \
	  > $(UNIT_DIR)/$*/build.log 2>&1 || { tail -20 $(UNIT_DIR)/$*/build.log; echo "FAIL $*: build"; exit 1; }

# run
# The verdict needs exit status 0, the pass line and no error line. A hang
# is cut off by the time limit and fails.
$(UNIT_RUNS): unit/%: $(UNIT_DIR)/%/obj/sim
	@cd $(UNIT_DIR)/$* && start=$$(date +%s.%N) && status=0 && \
	timeout $(UNIT_TIME_LIMIT) ./obj/sim +verilator+seed+$(UNIT_SEED) > run.log 2>&1 || status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	if [ $$status -eq 0 ] && grep -qx 'UNIT PASS' run.log && ! grep -qE '%(Error|Fatal)' run.log; then \
	  echo "PASS $* in $$seconds s"; \
	else \
	  tail -5 run.log; echo "FAIL $*: exit status $$status after $$seconds s, see $(UNIT_DIR)/$*/run.log"; exit 1; \
	fi

# kt_apb_regs_tb fails without the REVISION define and on a value that the
# RTL does not read (259, which is 0x103); each case builds it in a folder of
# its own and must fail for its own reason.
.PHONY: unit-revision-bad
unit-revision-bad:
	@status=0; \
	for case in absent wrong; do \
	  if [ $$case = absent ]; then defines=""; reason="KT_REVISION .* is not set"; \
	  else defines="+define+KT_REVISION=259"; reason="read of 02c: read data 00000200, expected 00000103"; fi; \
	  dir=$(UNIT_DIR)-revision-$$case; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit/kt_apb_regs_tb \
	       UNIT_DIR=$$dir UNIT_DEFINES="$$defines" > $$dir.log 2>&1; then \
	    echo "FAIL unit-revision-bad $$case: kt_apb_regs_tb passed"; status=1; \
	  elif grep -qE "$$reason" $$dir/kt_apb_regs_tb/run.log 2>/dev/null; then \
	    echo "ok   unit-revision-bad $$case: kt_apb_regs_tb failed on \"$$reason\""; \
	  else \
	    echo "FAIL unit-revision-bad $$case: kt_apb_regs_tb failed, but not on \"$$reason\" (see $$dir.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

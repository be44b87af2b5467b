# Release 2.2's patch set, applied to a copy of the frozen sources
#
# The frozen RTL, testbench and model stay as they are. make copies them to
# build/bxmatch/src and applies the patches of eco/ there, in the order of
# ECO_PATCHES. eco/design.json names that copy, and the ECO's testbench,
# coverage, mutants, synthesis and equivalence read it.

ECO_SRC := $(BUILD)/bxmatch/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/unit.patch
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/models/*.sv tests/unit/*.sv)

eco_src_inputs := $(call content_stamp,eco_src,$(ECO_SOURCES) $(ECO_PATCHES) eco/bxmatch.mk)

.PHONY: eco-src

eco-src: $(STAMPS)/eco_src.done

$(STAMPS)/eco_src.done: $(eco_src_inputs)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > /dev/null || { echo "FAIL eco-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# unit testbenches on the patched copy
# tools/unit.mk runs them with the copy's folders and the bench defines of
# eco/design.json, in build/bxmatch/unit.
ECO_UNIT_DIR := $(BUILD)/bxmatch/unit
# $(call unit_defines,DESIGN FILE) gives its bench defines as a UNIT_DEFINES
# word for the make line
unit_defines = $(shell python3 -c 'import json, shlex, sys; \
  defines = json.load(open(sys.argv[1]))["bench"]["defines"]; \
  words = [f"+define+{name}" if value is None else f"+define+{name}={value}" for name, value in defines.items()]; \
  print(shlex.quote("UNIT_DEFINES=" + " ".join(shlex.quote(word) for word in words)))' $(1))
eco_unit_defines := $(call unit_defines,eco/design.json)
eco_unit_make = $(MAKE) --no-print-directory -f tools/unit.mk UNIT_DIR=$(ECO_UNIT_DIR) \
  UNIT_TESTS=$(ECO_SRC)/tests/unit UNIT_RTL=$(ECO_SRC)/rtl UNIT_MODELS=$(ECO_SRC)/tests/models \
  UNIT_DESIGN=eco/design.json $(eco_unit_defines)
eco_unit_runs := $(addprefix unit-bxmatch/,$(basename $(notdir $(wildcard tests/unit/*_tb.sv))))

.PHONY: unit-bxmatch $(eco_unit_runs)

unit-bxmatch: eco-src
	@$(eco_unit_make) unit

$(eco_unit_runs): unit-bxmatch/%: eco-src
	@$(eco_unit_make) unit/$*

# bx[7:0] assertions on bad inputs
# Each case copies the patched copy to a folder of its own under
# build/bxmatch/assert_bad, applies its fault patches of eco/faults there,
# runs one testbench on it and passes only when the run fails and its log
# holds the assertion's own message. A failed copy, patch or build fails.
#   unit   kt_event_buffer_tb with records written one bx[7:0] above their
#          address (a bad stimulus: the beat's response checks come first
#          and stop every fault of the event buffer before the assertion)
#   bench  the top-level testbench, test readout, with the event buffer
#          writing each record one address up (a design fault)
# ASSERT_BAD_UNIT_FAULTS and ASSERT_BAD_BENCH_FAULTS name other patches
# (/dev/null for none). The cases read the copy that make eco-src last
# wrote and do not rebuild it.
ASSERT_BAD_DIR := $(BUILD)/bxmatch/assert_bad
ASSERT_BAD_UNIT_FAULTS ?= eco/faults/unit_record_bx_off.patch
ASSERT_BAD_BENCH_FAULTS ?= eco/faults/event_buffer_write_addr.patch
assert_bad_unit_says := response for bx [0-9a-f]+ holds record bx
assert_bad_bench_says := readout of bx [0-9]+ from a valid slot gave record bx

assert_bad_unit_make = $(MAKE) --no-print-directory -f tools/unit.mk UNIT_DIR=$(ASSERT_BAD_DIR)/unit/run \
  UNIT_TESTS=$(ASSERT_BAD_DIR)/unit/src/tests/unit UNIT_RTL=$(ASSERT_BAD_DIR)/unit/src/rtl \
  UNIT_MODELS=$(ASSERT_BAD_DIR)/unit/src/tests/models UNIT_DESIGN=eco/design.json $(eco_unit_defines)

# the bench's files in the order of eco/design.json, the SRAM and cell models
# after the RTL, all taken from the case's copy
assert_bad_bench_files = $(patsubst $(ECO_SRC)/%,$(ASSERT_BAD_DIR)/bench/src/%,\
  $(shell python3 -c 'import json; design = json.load(open("eco/design.json")); print(" ".join(design["files"]))') \
  $(wildcard $(ECO_SRC)/tests/models/*.sv) \
  $(shell python3 -c 'import json; design = json.load(open("eco/design.json")); print(" ".join(design["bench"]["files"]))'))
assert_bad_bench_make = $(MAKE) --no-print-directory -f tools/bench_copy.mk bench-copy BENCH_DIR=$(ASSERT_BAD_DIR)/bench/run \
  BENCH_SOURCES="$(assert_bad_bench_files)" BENCH_TEST=readout \
  $(subst UNIT_DEFINES=,BENCH_DEFINES=,$(eco_unit_defines))

# $(call assert_bad_case,CASE,FAULTS,RUN,LOG,MESSAGE)
define assert_bad_case
dir=$(ASSERT_BAD_DIR)/$(1); \
if ! { rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SRC) $$dir/src; }; then \
  echo "FAIL bxmatch-assert-bad $(1): no copy of $(ECO_SRC)"; status=1; \
elif ! ( for patch in $(2); do patch -p1 --forward --no-backup-if-mismatch -d $$dir/src < $$patch > /dev/null \
         || { echo "FAIL bxmatch-assert-bad $(1): $$patch does not apply"; exit 1; }; done ); then \
  status=1; \
elif $(3) > $$dir/make.log 2>&1; then \
  echo "FAIL bxmatch-assert-bad $(1): the run passed, see $$dir/make.log"; status=1; \
elif grep -qE '$(5)' $(4) 2>/dev/null; then \
  echo "ok   bxmatch-assert-bad $(1): the run failed on \"$$(grep -m1 -oE '$(5).*' $(4))\""; \
else \
  tail -3 $$dir/make.log; echo "FAIL bxmatch-assert-bad $(1): the run failed, but its log lacks \"$(5)\", see $$dir/make.log"; status=1; \
fi
endef

.PHONY: bxmatch-assert-bad

bxmatch-assert-bad:
	@test -f $(ECO_SRC)/tests/unit/kt_event_buffer_tb.sv || { echo "FAIL bxmatch-assert-bad: no patched copy in $(ECO_SRC); run make eco-src"; exit 1; }
	@test -z "$(filter-out $(ASSERT_BAD_DIR)/bench/src/%,$(assert_bad_bench_files))" \
	  || { echo "FAIL bxmatch-assert-bad: bench files outside the case's copy: $(filter-out $(ASSERT_BAD_DIR)/bench/src/%,$(assert_bad_bench_files))"; exit 1; }
	@status=0; \
	$(call assert_bad_case,unit,$(ASSERT_BAD_UNIT_FAULTS),$(assert_bad_unit_make) unit/kt_event_buffer_tb,\
	  $(ASSERT_BAD_DIR)/unit/run/kt_event_buffer_tb/run.log,$(assert_bad_unit_says)); \
	$(call assert_bad_case,bench,$(ASSERT_BAD_BENCH_FAULTS),$(assert_bad_bench_make),\
	  $(ASSERT_BAD_DIR)/bench/run/run.log,$(assert_bad_bench_says)); \
	exit $$status

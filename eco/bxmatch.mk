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
eco_unit_defines := $(shell python3 -c 'import json, shlex; \
  defines = json.load(open("eco/design.json"))["bench"]["defines"]; \
  words = [f"+define+{name}" if value is None else f"+define+{name}={value}" for name, value in defines.items()]; \
  print(shlex.quote("UNIT_DEFINES=" + " ".join(shlex.quote(word) for word in words)))')
eco_unit_make = $(MAKE) --no-print-directory -f tools/unit.mk UNIT_DIR=$(ECO_UNIT_DIR) \
  UNIT_TESTS=$(ECO_SRC)/tests/unit UNIT_RTL=$(ECO_SRC)/rtl UNIT_MODELS=$(ECO_SRC)/tests/models \
  UNIT_DESIGN=eco/design.json $(eco_unit_defines)
eco_unit_runs := $(addprefix unit-bxmatch/,$(basename $(notdir $(wildcard tests/unit/*_tb.sv))))

.PHONY: unit-bxmatch $(eco_unit_runs)

unit-bxmatch: eco-src
	@$(eco_unit_make) unit

$(eco_unit_runs): unit-bxmatch/%: eco-src
	@$(eco_unit_make) unit/$*

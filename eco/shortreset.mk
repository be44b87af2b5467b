# Release 2.4's patch set, applied to a copy of release 2.3's patched sources
#
# Release 2.4 makes the APB side see a core reset of any width. make copies
# the sources that make status-src patched for release 2.3 to
# build/shortreset/src and applies the patches of eco/shortreset there, in
# the order of SHORTRESET_PATCHES. eco/shortreset/design.json names that
# copy, and release 2.4's testbench, coverage, mutants, synthesis and
# equivalence read it.

SHORTRESET_SRC := $(BUILD)/shortreset/src
SHORTRESET_PATCHES := eco/shortreset/rtl.patch eco/shortreset/tb.patch eco/shortreset/unit.patch

shortreset_src_inputs := $(call content_stamp,shortreset_src,$(SHORTRESET_PATCHES) eco/shortreset.mk)

.PHONY: shortreset-src

shortreset-src: $(STAMPS)/shortreset_src.done

$(STAMPS)/shortreset_src.done: $(STAMPS)/status_src.done $(shortreset_src_inputs)
	rm -rf $(SHORTRESET_SRC)
	mkdir -p $(dir $(SHORTRESET_SRC))
	cp -r $(STATUS_SRC) $(SHORTRESET_SRC)
	for patch in $(SHORTRESET_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(SHORTRESET_SRC) < $$patch > /dev/null || { echo "FAIL shortreset-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# unit testbenches on the copy, in build/shortreset/unit
SHORTRESET_UNIT_DIR := $(BUILD)/shortreset/unit
shortreset_unit_defines := $(call unit_defines,eco/shortreset/design.json)
shortreset_unit_make = $(MAKE) --no-print-directory -f tools/unit.mk UNIT_DIR=$(SHORTRESET_UNIT_DIR) \
  UNIT_TESTS=$(SHORTRESET_SRC)/tests/unit UNIT_RTL=$(SHORTRESET_SRC)/rtl UNIT_MODELS=$(SHORTRESET_SRC)/tests/models \
  UNIT_DESIGN=eco/shortreset/design.json $(shortreset_unit_defines)
shortreset_unit_runs := $(addprefix unit-shortreset/,$(basename $(notdir $(wildcard tests/unit/*_tb.sv))))

.PHONY: unit-shortreset $(shortreset_unit_runs)

unit-shortreset: shortreset-src
	@$(shortreset_unit_make) unit

$(shortreset_unit_runs): unit-shortreset/%: shortreset-src
	@$(shortreset_unit_make) unit/$*

# The testbench, coverage and mutants of the copy, once for both layouts,
# which read the same copy.
shortreset_bench_inputs := $(call content_stamp,shortreset_bench,eco/shortreset/design.json signoff/kecapi_trg_shortreset.toml \
  signoff/kecapi_trg.limits.toml signoff/kecapi_trg.common.toml signoff/kecapi_trg.shortreset.toml tests/models/fakeram_256x64.sv)

.PHONY: shortreset-bench

shortreset-bench: $(STAMPS)/shortreset_bench.done

$(STAMPS)/shortreset_bench.done: $(shortreset_bench_inputs) $(STAMPS)/shortreset_src.done
	signoff run signoff/kecapi_trg_shortreset.toml --only $(BENCH_CHECKS) --out $(BUILD)/shortreset/signoff-bench -j $(THREADS)
	touch $@

# Release 2.3's patch set, applied to a copy of release 2.2's patched sources
#
# Release 2.3 repairs the status register crossing. make copies the sources
# that make eco-src patched for release 2.2 to build/status/src and applies
# the patches of eco/status there, in the order of STATUS_PATCHES.
# eco/status/design.json names that copy, and release 2.3's testbench,
# coverage, mutants, synthesis and equivalence read it.

STATUS_SRC := $(BUILD)/status/src
STATUS_PATCHES := eco/status/rtl.patch eco/status/tb.patch eco/status/unit.patch

status_src_inputs := $(call content_stamp,status_src,$(STATUS_PATCHES) eco/status.mk)

.PHONY: status-src

status-src: $(STAMPS)/status_src.done

$(STAMPS)/status_src.done: $(STAMPS)/eco_src.done $(status_src_inputs)
	rm -rf $(STATUS_SRC)
	mkdir -p $(dir $(STATUS_SRC))
	cp -r $(ECO_SRC) $(STATUS_SRC)
	for patch in $(STATUS_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(STATUS_SRC) < $$patch > /dev/null || { echo "FAIL status-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# unit testbenches on the copy, in build/status/unit
STATUS_UNIT_DIR := $(BUILD)/status/unit
status_unit_defines := $(call unit_defines,eco/status/design.json)
status_unit_make = $(MAKE) --no-print-directory -f tools/unit.mk UNIT_DIR=$(STATUS_UNIT_DIR) \
  UNIT_TESTS=$(STATUS_SRC)/tests/unit UNIT_RTL=$(STATUS_SRC)/rtl UNIT_MODELS=$(STATUS_SRC)/tests/models \
  UNIT_DESIGN=eco/status/design.json $(status_unit_defines)
status_unit_runs := $(addprefix unit-status/,$(basename $(notdir $(wildcard tests/unit/*_tb.sv))))

.PHONY: unit-status $(status_unit_runs)

unit-status: status-src
	@$(status_unit_make) unit

$(status_unit_runs): unit-status/%: status-src
	@$(status_unit_make) unit/$*

# The testbench, coverage and mutants of the copy, once for both layouts,
# which read the same copy.
status_bench_inputs := $(call content_stamp,status_bench,eco/status/design.json signoff/kecapi_trg_status.toml \
  signoff/kecapi_trg.limits.toml signoff/kecapi_trg.common.toml signoff/kecapi_trg.status.toml tests/models/fakeram_256x64.sv)

.PHONY: status-bench

status-bench: $(STAMPS)/status_bench.done

$(STAMPS)/status_bench.done: $(status_bench_inputs) $(STAMPS)/status_src.done
	signoff run signoff/kecapi_trg_status.toml --only $(BENCH_CHECKS) --out $(BUILD)/status/signoff-bench -j $(THREADS)
	touch $@

# Release 2.2's patch set, applied to a copy of the frozen sources
#
# The frozen RTL, testbench and model stay as they are. make copies them to
# build/bxmatch/src and applies the patches of eco/ there, in the order of
# ECO_PATCHES. eco/design.json names that copy, and the ECO's testbench,
# coverage, mutants, synthesis and equivalence read it.

ECO_SRC := $(BUILD)/bxmatch/src
ECO_PATCHES := eco/rtl.patch
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/models/*.sv) tests/unit/kt_event_buffer_tb.sv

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

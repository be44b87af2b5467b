# Release 2.3's patch set, applied to a copy of release 2.2's patched sources
#
# Release 2.3 repairs the status register crossing. make copies the sources
# that make eco-src patched for release 2.2 to build/status/src and applies
# the patches of eco/status there, in the order of STATUS_PATCHES.
# Release 2.4's patch set applies to this copy (eco/shortreset.mk).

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

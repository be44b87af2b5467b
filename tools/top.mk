# Trial top of the hand-off views, routed and checked by laypnr: the macro
# from views/ alone, its M9 supply straps joined to the top's grid and its
# signal pins routed to ports (tests/top)

TOP_DIR := $(LAYOUT_BUILD)/top
TOP_RUN ?= $(TOP_DIR)/run
TOP_THREADS ?= 4
TOP_LEF ?= $(VIEWS_COMMITTED_DIR)/kecapi_trg.lef
TOP_GDS ?= $(ECO_VIEWS_DIR)/kecapi_trg.gds
TOP_ORIGIN ?= 9.6 9.6
TOP_MARGIN ?= 9.6
TOP_STRAP_SHIFT ?= 0
TOP_JOIN ?= 1
TOP_PICTURE ?= $(TOP_DIR)/img/top_join.png

.PHONY: top-test top-test-bad top-picture

# The GDS comes from make eco-views, which this target does not run. Both
# checks run, and the test passes only when both do.
top-test:
	@test -f $(TOP_GDS) || { echo "FAIL top-test: $(TOP_GDS) is missing (make eco-views)"; exit 1; }
	rm -rf $(TOP_RUN)
	mkdir -p $(TOP_RUN)
	@status=0; start=$$(date +%s%3N); \
	TOP_LEF=$(TOP_LEF) TOP_GDS=$(TOP_GDS) $${PYTHON_EXE:-python3} tests/top/gds_straps.py \
	  > $(TOP_RUN)/gds_straps.log 2>&1 || status=1; \
	TOP_DIR=$(TOP_RUN) TOP_LEF=$(TOP_LEF) TOP_ORIGIN='$(TOP_ORIGIN)' TOP_MARGIN=$(TOP_MARGIN) \
	  TOP_STRAP_SHIFT=$(TOP_STRAP_SHIFT) TOP_JOIN=$(TOP_JOIN) laypnr -exit -no_splash -threads $(TOP_THREADS) \
	  tests/top/top_test.tcl > $(TOP_RUN)/top_test.log 2>&1 || status=1; \
	{ grep -a -h -E '^(gds|top|macro|grid|router|FAIL)' $(TOP_RUN)/gds_straps.log $(TOP_RUN)/top_test.log || true; } \
	  | cut -c 1-200; \
	grep -a -q '^TOP TEST PASS' $(TOP_RUN)/top_test.log || status=1; \
	echo "top-test: $$(( $$(date +%s%3N) - start )) ms"; \
	if [ $$status -eq 0 ]; then echo "PASS top-test"; else echo "FAIL top-test (logs in $(TOP_RUN))"; fi; \
	exit $$status

# Three bad inputs, each of which must fail for its own reason: the top's
# straps half a pitch off the macro's (grid check), the macro off the M6
# tracks in y (pin access in the router), and a LEF copy with one VDD strap
# moved by a track (LEF against GDS).
TOP_BAD_LEF := $(TOP_DIR)/inputs/kecapi_trg.lef

top-test-bad:
	mkdir -p $(dir $(TOP_BAD_LEF))
	sed 's/^\( *RECT  \)5\.48 0 7\.08 \([0-9.]*\) ;/\15.528 0 7.128 \2 ;/' $(TOP_LEF) > $(TOP_BAD_LEF)
	! cmp -s $(TOP_LEF) $(TOP_BAD_LEF)
	@status=0; \
	expect() { \
	  if $(MAKE) --no-print-directory top-test TOP_RUN=$(TOP_DIR)/$$1 "$$2" > $(TOP_DIR)/$$1.log 2>&1; then \
	    echo "FAIL top-test-bad: $$1 passed"; status=1; \
	  elif grep -a -q "$$3" $(TOP_DIR)/$$1.log; then \
	    echo "PASS $$1 failed as expected:"; { grep -a '^FAIL' $(TOP_DIR)/$$1.log || true; } | cut -c 1-200; \
	  else \
	    echo "FAIL top-test-bad: $$1 failed for another reason"; tail -5 $(TOP_DIR)/$$1.log; status=1; \
	  fi; \
	}; \
	expect bad-shift TOP_STRAP_SHIFT=5.4 '^FAIL grid: check_power_grid -net VDD'; \
	expect bad-origin "TOP_ORIGIN=9.6 60" '^FAIL router'; \
	expect bad-lef TOP_LEF=$(TOP_BAD_LEF) '^FAIL gds: VDD straps differ'; \
	exit $$status

# picture of the routed top, drawn by OpenROAD from the DEF of make top-test
top-picture:
	mkdir -p $(dir $(TOP_PICTURE))
	TOP_LEF=$(TOP_LEF) TOP_DEF=$(TOP_RUN)/top.def TOP_IMAGE=$(TOP_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit tests/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# Project checks on the finished layout: scan shift, reset from unknown, SLVT share, slices,
# and setup, hold and SRAM clock arrival

CHECKS_DIR := $(LAYOUT_BUILD)/checks
CHECKS_RESULTS ?= $(ECO_RESULTS)
CHECKS_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_DEF ?= $(CHECKS_RESULTS)/6_final.def

# The layout checks read the DEF in OpenROAD, a reader independent of the
# router that wrote it.
CHECKS_OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)

.PHONY: own-checks scan-shift-sim xprop-sim slvt-check slices-check sram-gates-check timing-checks

# The checks never start the flow. Each runs even when an earlier one fails,
# and the target fails if any did.
own-checks:
	@status=0; \
	for target in scan-shift-sim xprop-sim slvt-check slices-check sram-gates-check timing-checks; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

scan-shift-sim:
	SCAN_NETLIST=$(abspath $(CHECKS_NETLIST)) SCAN_CHAIN_REPORT=$(abspath $(CHECKS_RESULTS))/scan_chains.txt \
	  SCAN_DIR=$(abspath $(CHECKS_DIR))/scan_shift THREADS=$(THREADS) tools/scan_shift_sim.sh

xprop-sim:
	XPROP_NETLIST=$(abspath $(CHECKS_NETLIST)) XPROP_DIR=$(abspath $(CHECKS_DIR))/xprop THREADS=$(THREADS) \
	  tools/xprop_sim.sh

slvt-check:
	CHECK_DEF=$(CHECKS_DEF) $(CHECKS_OPENROAD) scripts/check_slvt.tcl

slices-check:
	CHECK_DEF=$(CHECKS_DEF) CHECK_SLICES=$(CHECKS_RESULTS)/slices.txt $(CHECKS_OPENROAD) scripts/check_slices.tcl

sram-gates-check:
	CHECK_DEF=$(CHECKS_DEF) $(CHECKS_OPENROAD) scripts/check_sram_gates.tcl

# The SRAM clock gate check fails on a copy of the layout in which SRAM 0 is
# clocked ahead of its gate.
.PHONY: sram-gates-bad

sram-gates-bad:
	mkdir -p $(CHECKS_DIR)/sram_gates_bad
	CHECK_DEF=$(CHECKS_DEF) BAD_DEF=$(CHECKS_DIR)/sram_gates_bad/bad.def \
	  $(CHECKS_OPENROAD) scripts/sram_gates_bad.tcl > $(CHECKS_DIR)/sram_gates_bad/make.log 2>&1
	if CHECK_DEF=$(CHECKS_DIR)/sram_gates_bad/bad.def $(CHECKS_OPENROAD) scripts/check_sram_gates.tcl \
	    > $(CHECKS_DIR)/sram_gates_bad/check.log 2>&1; then \
	  echo "FAIL sram-gates-bad: the check passed on the bad layout"; exit 1; \
	fi
	grep '^FAIL SRAM clock gate u_event_buffer.u_sram0.u_ram' $(CHECKS_DIR)/sram_gates_bad/check.log
	! grep '^FAIL SRAM clock gate u_event_buffer.u_sram[1-5]' $(CHECKS_DIR)/sram_gates_bad/check.log

# Timing of both modes at SS and FF, one OpenROAD session each, on
# parasitics extracted from the DEF. Setup at SS keeps 30 ps, hold keeps
# 10 ps at every endpoint, and each SRAM's clock arrives within 25 ps of the
# mean of the registers that drive and take its data (doc/specification.rst,
# Clock tree). The ICG cells' Liberty makes their clock arc conditional on the
# enables, which OpenSTA reads as no edge once a test enable is held at 1, so
# the sessions read a run-time copy of the sequential Liberty without that
# condition.
TIMING_DIR := $(CHECKS_DIR)/timing
TIMING_SPEF := $(TIMING_DIR)/kecapi_trg.spef
TIMING_SESSIONS := func_ss func_ff shift_ss shift_ff
timing_setup_limit_ss := 30
timing_sram_limit_func := 25
timing_platform_libs := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# $(call timing_libs,CORNER[,TIMING FOLDER]): the corner's Liberty, with the
# sequential files taken from the folder's run-time copies
timing_libs = $(foreach lib,$(call views_libs,$(1)),\
  $(if $(findstring _SEQ_,$(lib)),$(or $(2),$(TIMING_DIR))/liberty/$(notdir $(lib)),$(lib)))

timing-checks:
	mkdir -p $(TIMING_DIR)/liberty
	for lib in $(foreach lib,$(call views_libs,ss) $(call views_libs,ff),$(if $(findstring _SEQ_,$(lib)),$(lib))); do \
	  sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$//' $$lib > $(TIMING_DIR)/liberty/$$(basename $$lib); \
	done
	TIMING_DEF=$(CHECKS_DEF) TIMING_SPEF=$(TIMING_SPEF) \
	  $(CHECKS_OPENROAD) scripts/timing_extract.tcl > $(TIMING_DIR)/extract.log 2>&1 \
	  || { tail -5 $(TIMING_DIR)/extract.log; exit 1; }
	@for session in $(TIMING_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  case $$corner in ss) libs='$(call timing_libs,ss)';; ff) libs='$(call timing_libs,ff)';; esac; \
	  case $$corner in ss) setup=$(timing_setup_limit_ss);; *) setup=;; esac; \
	  case $$mode in func) sram=$(timing_sram_limit_func);; *) sram=;; esac; \
	  rm -f $(TIMING_DIR)/$$session.status; \
	  { if TIMING_DEF=$(CHECKS_DEF) TIMING_SPEF=$(TIMING_SPEF) TIMING_LIBS="$$libs" \
	    TIMING_SDC=constraints/kecapi_trg_$$mode.sdc TIMING_MODE=$$mode TIMING_CORNER=$${corner^^} \
	    TIMING_SETUP_LIMIT=$$setup TIMING_HOLD_LIMIT=10 TIMING_SRAM_LIMIT=$$sram \
	    $(CHECKS_OPENROAD) scripts/check_timing.tcl > $(TIMING_DIR)/$$session.log 2>&1; \
	    then echo 0; else echo 1; fi > $(TIMING_DIR)/$$session.status; } & \
	done; \
	wait; \
	status=0; \
	for session in $(TIMING_SESSIONS); do \
	  grep -E '^(PASS|FAIL|checks|hold|setup|insertion|SRAM \(|u_event)' $(TIMING_DIR)/$$session.log || status=1; \
	  test "$$(cat $(TIMING_DIR)/$$session.status)" = 0 || status=1; \
	done; \
	exit $$status

# table of the spare cells, committed as doc/spares.csv (release 2.0) and
# doc/spares_compact.csv (the derivative)
SPARES_TABLE ?= $(CHECKS_DIR)/spares.csv
SPARES_REVISION_TABLE ?= $(CHECKS_DIR)/revision_ties.csv

.PHONY: spares-csv

spares-csv:
	mkdir -p $(dir $(SPARES_TABLE))
	SPARES_DEF=$(CHECKS_DEF) SPARES_OUT=$(SPARES_TABLE) SPARES_REVISION_OUT=$(SPARES_REVISION_TABLE) \
	  SPARES_LAYOUT="$(or $(SPARES_TITLE),$(layout_title_$(LAYOUT)))" \
	  $(CHECKS_OPENROAD) scripts/spares_table.tcl

# the committed tables of spare cells and REVISION tie cells, from the
# release layout's DEF
.PHONY: spares-table

spares-table: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory spares-csv CHECKS_RESULTS=$(ECO_RESULTS) \
	  SPARES_TABLE=doc/spares$(layout_suffix_$(LAYOUT)).csv \
	  SPARES_REVISION_TABLE=doc/revision_ties$(layout_suffix_$(LAYOUT)).csv

# clock insertion delay of the hand-off views at SS and FF (doc/integration.rst)
.PHONY: insertion-delay

insertion-delay:
	for corner in ss ff; do \
	  case $$corner in ss) libs='$(call views_libs,ss)';; ff) libs='$(call views_libs,ff)';; esac; \
	  INSERTION_DIR=$(VIEWS_DIR) INSERTION_CORNER=$$corner INSERTION_LIBS="$$libs" \
	    sta -no_splash -exit scripts/insertion_delay.tcl > $(VIEWS_DIR)/insertion_$$corner.log 2>&1; \
	  grep -E '^(insertion|FAIL)' $(VIEWS_DIR)/insertion_$$corner.log; \
	  ! grep -q '^FAIL' $(VIEWS_DIR)/insertion_$$corner.log; \
	done

# The REVISION table fails on copies of the release 2.2 layout in which bit
# 1's load is held by both tie cells of its pair, and by neither.
.PHONY: spares-revision-bad

spares-revision-bad:
	mkdir -p $(CHECKS_DIR)/spares_bad
	@status=0; \
	for case in both neither; do \
	  case $$case in \
	    both) edit='s/( u_apb_regs.g_revision\\\[1\\\].u_bit.g_zero.u_other H )/& ( u_apb_regs.g_revision\\\[1\\\].u_bit.g_zero.u_tie L )/';; \
	    neither) edit='s/ ( u_apb_regs.g_revision\\\[1\\\].u_bit.g_zero.u_other H )//';; \
	  esac; \
	  sed "$$edit" $(CHECKS_DEF) > $(CHECKS_DIR)/spares_bad/$$case.def; \
	  if cmp -s $(CHECKS_DEF) $(CHECKS_DIR)/spares_bad/$$case.def; then \
	    echo "FAIL spares-revision-bad $$case: the edit matched nothing"; status=1; continue; \
	  fi; \
	  if SPARES_DEF=$(CHECKS_DIR)/spares_bad/$$case.def SPARES_OUT=$(CHECKS_DIR)/spares_bad/$$case.csv \
	       SPARES_REVISION_OUT=$(CHECKS_DIR)/spares_bad/$${case}_revision.csv SPARES_LAYOUT=bad \
	       $(CHECKS_OPENROAD) scripts/spares_table.tcl > $(CHECKS_DIR)/spares_bad/$$case.log 2>&1; then \
	    echo "FAIL spares-revision-bad $$case: the table passed"; status=1; \
	  elif grep -q '^FAIL spares table: REVISION bit 1: exactly one' $(CHECKS_DIR)/spares_bad/$$case.log; then \
	    echo "ok   spares-revision-bad $$case: the table failed on REVISION bit 1"; \
	  else \
	    echo "FAIL spares-revision-bad $$case: the table failed for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status

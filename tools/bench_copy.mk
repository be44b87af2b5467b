# The top-level testbench in Verilator on a copy of the sources, one test,
# built and run in its own folder
#
# The caller gives the folder, the source files in the order of the design
# file (RTL, simulation models, then the model package and the bench) and the
# bench defines, as eco/bxmatch.mk does for its faulted copies of release
# 2.2's sources:
#   make -f tools/bench_copy.mk bench-copy BENCH_DIR=... BENCH_SOURCES="..." BENCH_DEFINES="..." BENCH_TEST=readout
# The verdict needs exit status 0, the pass line and no failure or error
# line; a failed build, a missing source or a hang cut off by the time limit
# fails. The log is BENCH_DIR/run.log, the build's BENCH_DIR/build.log.

BENCH_DIR ?=
BENCH_SOURCES ?=
BENCH_DEFINES ?=
BENCH_TEST ?= readout
BENCH_JOBS ?= 2
BENCH_TIME_LIMIT ?= 600

# Splitting the C++ keeps the bench's large functions from compiling for many
# minutes, as in the sign-off bench check.
BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --output-split-cfuncs 1000 --output-groups 4 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

.PHONY: bench-copy

bench-copy:
	@test -n "$(BENCH_DIR)" && test -n "$(BENCH_SOURCES)" || { echo "FAIL bench-copy: BENCH_DIR and BENCH_SOURCES must be given"; exit 1; }
	@for file in $(BENCH_SOURCES); do test -f $$file || { echo "FAIL bench-copy: $$file is missing"; exit 1; }; done
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/obj --top kt_trg_tb $(BENCH_SOURCES) $(BENCH_DEFINES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; echo "FAIL bench-copy: build, see $(BENCH_DIR)/build.log"; exit 1; }
	@cd $(BENCH_DIR) && status=0 && \
	timeout $(BENCH_TIME_LIMIT) ./obj/Vkt_trg_tb +test=$(BENCH_TEST) +period_ns=1.0 > run.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' run.log && ! grep -qE 'BENCH FAIL|%(Error|Fatal)' run.log; then \
	  echo "PASS bench-copy test=$(BENCH_TEST)"; \
	else \
	  tail -5 run.log; echo "FAIL bench-copy test=$(BENCH_TEST): exit status $$status, see $(BENCH_DIR)/run.log"; exit 1; \
	fi

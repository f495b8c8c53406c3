# Cluster testbench

TB_TOP := zrtr_tb
TB_BUILD := build/tb

# The parameter package comes first, then the design, the kit cell models and the bench
TB_RTL := rtl/common/zrtr_pkg.sv \
          $(filter-out rtl/common/zrtr_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
          $(sort $(wildcard rtl/models/*.sv)) \
          $(sort $(wildcard rtl/router/*.sv)) \
          $(sort $(wildcard rtl/cluster/*.sv))
TB_SOURCES := $(sort $(wildcard tb/models/*.sv)) tb/zrtr_tb_pkg.sv tb/zrtr_tb.sv
TB_FILELIST := $(TB_BUILD)/files.f

# One entry per run; commas separate the plusargs of a run
TB_RUNS := test=workload \
           test=latency,apb_period_ns=2.2 \
           test=random,seed=1,apb_period_ns=2.2 \
           test=random,seed=2,apb_period_ns=2.2 \
           test=directed,apb_period_ns=2.2 \
           test=sweep,apb_period_ns=2.2 \
           test=config \
           test=reset_core \
           test=reset_apb \
           test=reset_both \
           test=reset_transfer \
           test=trace,apb_period_ns=2.2
TB_PERIOD_NS ?= 1

VERILATOR ?= verilator

$(TB_FILELIST): $(TB_RTL) $(TB_SOURCES) tb/zrtr_tb_trace.svh tb/tb.mk
	mkdir -p $(TB_BUILD)
	printf '%s\n' +incdir+tb $(TB_RTL) $(TB_SOURCES) > $@

# Every run in turn; a run passes when its last bench line is BENCH PASS and nothing failed
.PHONY: sim
sim: $(TB_FILELIST)
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(TB_BUILD)/$$(echo $$run | tr '=,' '-_').log; \
	  $(SIM_RUN) -f $(TB_FILELIST) --top $(TB_TOP) $$plusargs +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run, see $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Listed misses: runs that fail on the present RTL and stay in the bench until it is mended, each as
# run:message with dots for spaces (test=misses runs the bench's listed checks). The target passes
# while each run still fails with its expected message.
TB_MISSES := test=misses,miss=shared_pair,apb_period_ns=2.2:mesh_w0.idle.with.tags.0.and.4 \
             test=misses,miss=paced_pair,apb_period_ns=2.2:tag.6.of.r0c3.waited

.PHONY: bench-misses
bench-misses: $(TB_FILELIST)
	@for entry in $(TB_MISSES); do \
	  run=$${entry%%:*}; message=$$(echo $${entry#*:} | tr . ' '); \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(TB_BUILD)/$$(echo $$run | tr '=,' '-_').log; \
	  $(SIM_RUN) -f $(TB_FILELIST) --top $(TB_TOP) $$plusargs +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'BENCH PASS' $$log; then echo "bench-misses: $$run passes, the miss is mended"; exit 1; fi; \
	  grep -q "$$message" $$log || { echo "bench-misses: $$run fails, but not with '$$message', see $$log"; exit 1; }; \
	  echo "bench-misses: $$run fails with '$$message', a listed miss"; \
	done

# Lint of the bench's own files. Blocking assignments in clocked processes, unused bits of integer
# loop variables and real-valued delays are the bench's style, so those warnings are off.
TB_LINT_OFF := -Wno-BLKSEQ -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET

.PHONY: bench-lint
bench-lint: $(TB_FILELIST)
	$(VERILATOR) --lint-only --timing -Wall -Wno-fatal $(TB_LINT_OFF) --top-module $(TB_TOP) \
	  -f $(TB_FILELIST) > $(TB_BUILD)/lint.log 2>&1 || true
	@if grep -E '^%(Warning|Error)[^:]*: tb/' $(TB_BUILD)/lint.log; then \
	  echo "bench-lint: findings in tb/, see $(TB_BUILD)/lint.log"; exit 1; \
	fi
	@echo "bench-lint: clean"

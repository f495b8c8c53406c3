# Protocol models (outside CI) and the reference model's own tests

MODEL_BUILD := build/model
RUMUR := rumur --deadlock-detection stuck --threads 4
MURPHI_CC := cc -O2 -mcx16

.PHONY: model model-credit model-alloc model-variants model-test model-figures traces trace-wrong

model: model-credit model-alloc model-variants

# $(1) name, $(2) source
define murphi_build
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(2) -o $(MODEL_BUILD)/$(1).c
	$(MURPHI_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

model-credit:
	$(call murphi_build,credit,murphi/credit.m)
	timeout 600 $(MODEL_BUILD)/credit > $(MODEL_BUILD)/credit.log 2>&1 || { tail -40 $(MODEL_BUILD)/credit.log; exit 1; }
	grep -A3 "^State Space" $(MODEL_BUILD)/credit.log

model-alloc:
	$(call murphi_build,alloc,murphi/alloc.m)
	timeout 600 $(MODEL_BUILD)/alloc > $(MODEL_BUILD)/alloc.log 2>&1 || { tail -40 $(MODEL_BUILD)/alloc.log; exit 1; }
	grep -A3 "^State Space" $(MODEL_BUILD)/alloc.log

# Each variant turns one rule off and must fail with the named error.
# Fields: model, constant, expected message.
MURPHI_VARIANTS := \
	credit:QUIET_WRITE:credits_conserved_on_synced_links \
	credit:HAS_DISCARD:recovers \
	alloc:LOOKAHEAD:stale_pick \
	alloc:SINGLE_OWNER:two_flits_on_one_output \
	alloc:DISCARD_STOPS:stale_pick

model-variants:
	mkdir -p $(MODEL_BUILD)
	set -e; for variant in $(MURPHI_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; constant=$${rest%%:*}; message=$$(echo $${rest#*:} | tr _ ' '); \
	  sed "s/^  $$constant: true;/  $$constant: false;/" murphi/$$name.m > $(MODEL_BUILD)/$$name-$$constant.m; \
	  $(RUMUR) $(MODEL_BUILD)/$$name-$$constant.m -o $(MODEL_BUILD)/$$name-$$constant.c; \
	  $(MURPHI_CC) -o $(MODEL_BUILD)/$$name-$$constant $(MODEL_BUILD)/$$name-$$constant.c -lpthread; \
	  if timeout 300 $(MODEL_BUILD)/$$name-$$constant > $(MODEL_BUILD)/$$name-$$constant.log 2>&1; then \
	    echo "$$name without $$constant: no error found, expected '$$message'"; exit 1; fi; \
	  grep -q "$$message" $(MODEL_BUILD)/$$name-$$constant.log || { \
	    echo "$$name without $$constant: failed, but not with '$$message'"; exit 1; }; \
	  echo "$$name without $$constant: fails with '$$message' as expected"; \
	done

# The long random tests run in MODEL_PROCESSES processes
MODEL_PROCESSES ?= 4

model-test:
	MODEL_PROCESSES=$(MODEL_PROCESSES) python3 -m pytest -q model

model-figures:
	python3 -m model.measure

# Trace run of the testbench: configuration, stimulus and expected pins from the cluster model
TRACE_WRONG := tests/cases/trace_late

traces:
	python3 -m model.trace --out tb/vectors --wrong $(TRACE_WRONG)

# The trace run against the deliberately wrong expected trace must fail at its first mismatch
trace-wrong:
	$(MAKE) --no-print-directory $(TB_FILELIST)
	if $(SIM_RUN) -f $(TB_FILELIST) --top $(TB_TOP) +test=trace +trace_expected=$(TRACE_WRONG)/trace_expected.hex \
	    +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/trace-wrong.log 2>&1; then \
	  echo "trace-wrong: passed against $(TRACE_WRONG)"; exit 1; \
	fi
	grep "trace cycle" $(TB_BUILD)/trace-wrong.log
	@echo "trace-wrong: fails at the first mismatch, as it must"

# Zermatt-RTR cluster: top-level make file

.PHONY: all ci ci-steps signoff signoff-router signoff-cluster bench-router bench-cluster early-router early-cluster

all: gds

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/handoff.mk
-include checks/checks.mk
-include checks/clock_figures.mk
-include flow/docs.mk

SIGNOFF ?= signoff

# Quick sign-off groups on every landing, with coverage from the RTL freeze
# on. The router is tested where it stands, so its mutants are drawn at the
# cluster, where the draw covers the router's modules too.
bench-router:
	$(SIGNOFF) run signoff/router.toml -j $(BENCH_ROUTER_CORES) --only lock,design,bench --out build/ci/router

bench-cluster:
	$(SIGNOFF) run signoff/cluster.toml -j $(BENCH_CLUSTER_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/ci/cluster

early-router: build/router/3_1_global.def
	$(SIGNOFF) run signoff/router.toml -j $(EARLY_CORES) --early build/router/3_1_global.def --out build/ci/router.early

early-cluster: build/cluster/1_synth.v
	$(SIGNOFF) run signoff/cluster.toml -j $(EARLY_CORES) --early build/cluster/1_synth.v --out build/ci/cluster.early

# Continuous integration: every step runs, and the summary line counts them
CI_STEPS := bench-router bench-cluster model-test ci-flow check-floorplan check-pins equiv-router early-router early-cluster
CI_DIR := build/ci

# CI runs its steps side by side on 15 cores. The cluster's sign-off groups
# take longest, mostly in its mutant runs, so they get 8 cores. The router's
# bench takes one core and the model's tests three, because their pattern
# runs take some 45 minutes of one core. The layout steps take 4 threads,
# and so do equivalence and the early checks' timing sessions, so these run
# one after another on the remaining cores: ci-flow, the router's floorplan
# and scan targets, equivalence of its netlist, the early router check,
# check-pins (the rest of the router flow and the cluster's floorplan) and
# the early cluster check.
BENCH_ROUTER_CORES ?= 1
BENCH_CLUSTER_CORES ?= 8
CI_MODEL_PROCESSES ?= 3
EARLY_CORES ?= 4

ci-step/check-floorplan: | ci-step/ci-flow
ci-step/equiv-router: | ci-step/check-floorplan
ci-step/early-router: | ci-step/equiv-router
ci-step/check-pins: | ci-step/early-router
ci-step/early-cluster: | ci-step/check-pins

# Steps that read what an earlier step built. If that step failed, they fail
# without running, because they would otherwise rebuild its targets.
CI_NEEDS_check-floorplan := ci-flow
CI_NEEDS_equiv-router := ci-flow
CI_NEEDS_early-router := ci-flow
CI_NEEDS_check-pins := ci-flow
CI_NEEDS_early-cluster := check-pins

# Each step in its own make, with its output in its own log. A failing step
# leaves its result for the summary and does not stop the others.
ci-step/%:
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); result=PASS; \
	for earlier in $(CI_NEEDS_$*); do \
	  grep -q '^PASS' $(CI_DIR)/$$earlier.result || { result=FAIL; echo "not run: $$earlier failed" > $(CI_DIR)/$*.log; }; \
	done; \
	if [ $$result = PASS ] && ! $(MAKE) --no-print-directory -j1 $* > $(CI_DIR)/$*.log 2>&1; then result=FAIL; fi; \
	echo "$$result $* $$(( $$(date +%s) - start )) s" > $(CI_DIR)/$*.result; \
	cat $(CI_DIR)/$*.result

ci-steps: $(addprefix ci-step/,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/*.result
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) MODEL_PROCESSES=$(CI_MODEL_PROCESSES) ci-steps; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q '^PASS' $(CI_DIR)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step, log $(CI_DIR)/$$step.log:"; \
	    tail -n 30 $(CI_DIR)/$$step.log 2>/dev/null | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Full sign-off, one level at a time, router first, then the project's own
# checks, the clock figures and the hand-off views
signoff-router: gds
	$(SIGNOFF) run signoff/router.toml

signoff-cluster: gds views-cluster
	$(SIGNOFF) run signoff/cluster.toml

# Every part runs even when an earlier one fails, and the last line counts
# the failures, which are the next work.
SIGNOFF_PARTS := signoff-router signoff-cluster checks clock-figures handoff

signoff: gds
	@failed=0; \
	for step in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAIL $$step"; }; \
	done; \
	echo "make signoff: $$failed of $(words $(SIGNOFF_PARTS)) parts failed"; \
	test $$failed -eq 0

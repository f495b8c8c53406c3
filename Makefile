# Zermatt-RTR cluster: top-level make file

.PHONY: all ci signoff signoff-router signoff-cluster bench-router bench-cluster early-router early-cluster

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
	$(SIGNOFF) run signoff/router.toml --only lock,design,bench --out build/ci/router

bench-cluster:
	$(SIGNOFF) run signoff/cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster

early-router: build/router/3_1_global.def
	$(SIGNOFF) run signoff/router.toml --early build/router/3_1_global.def --out build/ci/router.early

early-cluster: build/cluster/1_synth.v
	$(SIGNOFF) run signoff/cluster.toml --early build/cluster/1_synth.v --out build/ci/cluster.early

# Continuous integration: every step runs, and the summary line counts them
CI_STEPS := bench-router bench-cluster model-test ci-flow check-pins equiv-router early-router early-cluster

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off, one level at a time, router first, then the project's own
# checks, the hand-off views and the clock figures
signoff-router: gds
	$(SIGNOFF) run signoff/router.toml

signoff-cluster: gds views-cluster
	$(SIGNOFF) run signoff/cluster.toml

# Every part runs even when an earlier one fails, and the last line counts
# the failures, which are the next work
signoff: gds
	@failed=0; \
	for step in signoff-router signoff-cluster checks handoff clock-figures; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "make signoff: $$failed of 5 parts failed"; \
	test $$failed -eq 0

# Generated tables of the specification and the integration notes

DOCS_DIR := build/docs
DOCS_PYTHON ?= python3 -B

.PHONY: doc-tables bus-plan pin-tables signoff-tables

doc-tables: bus-plan pin-tables signoff-tables

# Bus plan: groups traced on the routed DEF, worst slack of each group in
# flat sessions like the flat timing check, then the table into the
# specification between its markers

BUS_PLAN_DIR := $(DOCS_DIR)/bus_plan
BUS_PLAN_SESSIONS := func_ss func_ff shift_ss shift_ff
BUS_PLAN_ROUTERS := $(foreach row,0 1,$(foreach column,0 1 2 3,u_router_r$(row)c$(column)))
bus_plan_libs = $(if $(filter ss,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(SRAM_LIB)

# Arguments: mode, corner
bus_plan_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=flow/sdc/cluster_$(1).sdc \
  FLAT_LIBS="$(call bus_plan_libs,$(2))" \
  FLAT_ROUTER_NETLIST=$(ROUTER_VIEW_DIR)/zrtr_router.v FLAT_ROUTER_SPEF=$(ROUTER_VIEW_DIR)/zrtr_router_$(2).spef \
  FLAT_CLUSTER_NETLIST=$(CLUSTER_DIR)/6_final.v FLAT_CLUSTER_SPEF=$(CLUSTER_DIR)/6_final.spef \
  FLAT_ROUTERS="$(BUS_PLAN_ROUTERS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) \
  BUS_GROUPS=$(BUS_PLAN_DIR)/groups.txt BUS_SLACK=$(BUS_PLAN_DIR)/$(1)_$(2).tsv \
  $(PNR_RUN) checks/bus_plan.tcl

bus-plan:
	@mkdir -p $(BUS_PLAN_DIR)
	$(DOCS_PYTHON) checks/bus_plan.py trace --def $(CLUSTER_DIR)/6_final.def \
	  --router-lef $(ROUTER_VIEW_DIR)/zrtr_router.lef --out $(BUS_PLAN_DIR)
	@$(foreach session,$(BUS_PLAN_SESSIONS),\
	  $(call bus_plan_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))) \
	    > $(BUS_PLAN_DIR)/$(session).log 2>&1 || { tail -20 $(BUS_PLAN_DIR)/$(session).log; exit 1; }; \
	  grep "^bus-plan " $(BUS_PLAN_DIR)/$(session).log;)
	$(DOCS_PYTHON) checks/bus_plan.py table --trace $(BUS_PLAN_DIR)/trace.json \
	  --slack $(foreach session,$(BUS_PLAN_SESSIONS),$(BUS_PLAN_DIR)/$(session).tsv) \
	  --layer-rc $(PLATFORM_DIR)/setRC.tcl --liberty $(SLOW_CELL_LIBS) \
	  --out $(BUS_PLAN_DIR)/bus_plan.rst --into doc/specification.rst

# Pin tables of the routed cluster, into the integration notes, with every
# pin in order along its edge in a CSV beside them

pin-tables:
	@mkdir -p $(DOCS_DIR)
	$(DOCS_PYTHON) flow/scripts/pin_table.py --def $(CLUSTER_DIR)/6_final.def \
	  --out $(DOCS_DIR)/pin_tables.rst --csv $(DOCS_DIR)/pins.csv --into doc/integration.rst

# Clock and power figures from the cluster's last whole sign-off run

SIGNOFF_CLUSTER_REPORT ?= build/signoff/cluster/report.json
SIGNOFF_ROUTER_REPORT ?= build/signoff/router/report.json

signoff-tables:
	@mkdir -p $(DOCS_DIR)
	$(DOCS_PYTHON) flow/scripts/signoff_tables.py --report $(SIGNOFF_CLUSTER_REPORT) \
	  --router-report $(SIGNOFF_ROUTER_REPORT) --config signoff/cluster_common.toml \
	  --router-limits signoff/router.limits.toml --settings flow/cluster/settings.tcl \
	  --out $(DOCS_DIR)/signoff_tables.rst --into doc/integration.rst

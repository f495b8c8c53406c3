# Equivalence of the layout netlists with the RTL, by eqcheck against a
# reference that gatesyn writes from the same sources

EQUIV_DIR ?= build/checks/equiv
comma := ,
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 3600
EQUIV_JOB := tools/equiv_job.yaml.in

.PHONY: equiv equiv-router equiv-cluster selftest-equiv equiv-router-broken

equiv: equiv-router equiv-cluster

# Arguments: work folder, layout database, top, libraries, sources, stages
# folder, clocks, reset, extra job lines, netlist edit (for the self-test).
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with its inputs in in/.
define equiv_check
	@rm -rf $(1) && mkdir -p $(1)/in
	@NETLIST_ODB=$(2) NETLIST_DROP_PORTS="scan_out*" NETLIST_FILE=$(1)/in/net.v \
	  $(PNR_RUN) checks/write_netlist.tcl > $(1)/netlist.log 2>&1 || (tail -20 $(1)/netlist.log; exit 1)
	$(if $(10),@$(10) $(1)/in/net.v $(1)/in/net.v)
	@$(SYNTH) ref --top $(3) $(addprefix --lib ,$(4)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	@cp -r $(6) $(1)/in/stages
	@sed -e "s|@TOP@|$(3)|" \
	  -e "s|@LIBERTY@|$$(printf "'%s', " $(realpath $(4)) | sed 's/, $$//')|" \
	  -e "s|@CLOCKS@|$$(printf "'%s', " $(7) | sed 's/, $$//')|" \
	  -e "s|@RESET@|$(8)|" -e "s|@EXTRA@|$(9)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" $(EQUIV_JOB) > $(1)/job.yaml
	@echo "Equivalence of $(3)"
	@work=$$(realpath $(1)); start=$$(date +%s); \
	  (cd $$work && $(EQUIV_RUN) job.yaml > run.log 2>&1); status=$$?; \
	  grep -h "Verdict" $$work/run.log | tail -1; \
	  echo "$(3): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
endef

equiv-router: $(CHECK_ROUTER_EQUIV_ODB)
	$(call equiv_check,$(EQUIV_DIR)/router,$(CHECK_ROUTER_EQUIV_ODB),zrtr_router,\
	  $(SLOW_CELL_LIBS) $(SRAM_LIB),$(call check_rtl,$(COMMON_RTL) $(ROUTER_RTL)),$(CHECK_ROUTER_STAGES),\
	  clk,rst_n: 0,,)

# The routers are boxes here, compared at their pins, and the router's own
# check covers their inside
equiv-cluster: $(CLUSTER_DIR)/3_1_global.odb
	$(call equiv_check,$(EQUIV_DIR)/cluster,$(CLUSTER_DIR)/3_1_global.odb,zrtr_cluster,\
	  $(SLOW_CELL_LIBS) $(CHECK_ROUTER_VIEWS)/zrtr_router_ss.lib,$(call check_rtl,$(COMMON_RTL) $(CLUSTER_RTL)),$(CLUSTER_DIR)/stages,\
	  clk apb_pclk,rst_n: 0$(comma) apb_presetn: 0,control_rule: off,)

# Self-test: one output register of the router loses its data input
selftest-equiv: $(ROUTER_DIR)/3_1_global.odb
	@mkdir -p $(EQUIV_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-router-broken > $(EQUIV_DIR)/selftest.log 2>&1; then \
	  cat $(EQUIV_DIR)/selftest.log; echo "selftest-equiv: passed a bad input"; exit 1; \
	elif grep -q "eqcheck exit [1-9]" $(EQUIV_DIR)/selftest.log; then grep -h "Verdict\|exit" $(EQUIV_DIR)/selftest.log; \
	  echo "selftest-equiv: failed on its bad input, as it should"; \
	else tail -20 $(EQUIV_DIR)/selftest.log; echo "selftest-equiv: did not run to a verdict"; exit 1; fi

equiv-router-broken:
	$(call equiv_check,$(EQUIV_DIR)/router_broken,$(ROUTER_DIR)/3_1_global.odb,zrtr_router,\
	  $(SLOW_CELL_LIBS) $(SRAM_LIB),$(COMMON_RTL) $(ROUTER_RTL),$(ROUTER_DIR)/stages,\
	  clk,rst_n: 0,,python3 tests/cases/equiv_cut_register.py)

# Clock insertion and skew across both routed levels, at SS and FF

CLOCK_DIR := build/clock
CLOCK_ROUTERS := $(foreach row,0 1,$(foreach col,0 1 2 3,u_router_r$(row)c$(col)))
CLOCK_CORNERS := ss ff
clock_libs = $(if $(filter ss,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(SRAM_LIB)

.PHONY: clock-figures selftest-clock-figures

# Arguments: corner, data file, router SPEF
clock_session = CLOCK_CORNER=$(1) CLOCK_DATA=$(2) CLOCK_LIBS="$(call clock_libs,$(1))" \
  CLOCK_SDC=flow/sdc/cluster_func.sdc CLOCK_ROUTERS="$(CLOCK_ROUTERS)" CLOCK_SRAM=fakeregfile_128x64 \
  CLOCK_ROUTER_NETLIST=$(ROUTER_VIEW_DIR)/zrtr_router.v CLOCK_ROUTER_SPEF=$(3) \
  CLOCK_CLUSTER_NETLIST=$(CLUSTER_DIR)/6_final.v CLOCK_CLUSTER_SPEF=$(CLUSTER_DIR)/6_final.spef \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) \
  $(PNR_RUN) checks/clock_figures.tcl

$(CLOCK_DIR)/%.tsv: $(ROUTER_VIEW_DIR)/zrtr_router.lef $(CLUSTER_DIR)/6_final.def checks/clock_figures.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@$(call clock_session,$*,$@.part,$(ROUTER_VIEW_DIR)/zrtr_router_$*.spef) > $(CLOCK_DIR)/$*.log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/$*.log; exit 1; }
	@tail -1 $(CLOCK_DIR)/$*.log
	@mv $@.part $@

clock-figures: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).tsv) checks/clock_figures.py
	@$(CHECKS_PYTHON) checks/clock_figures.py --ss $(CLOCK_DIR)/ss.tsv --ff $(CLOCK_DIR)/ff.tsv \
	  --command "make clock-figures" --out $(CLOCK_DIR)/clock_figures.rst

# The session on a router SPEF cut off after its first 2 MB
selftest-clock-figures: $(ROUTER_VIEW_DIR)/zrtr_router.lef
	@mkdir -p $(CLOCK_DIR)/selftest
	@head -c 2000000 $(ROUTER_VIEW_DIR)/zrtr_router_ss.spef > $(CLOCK_DIR)/selftest/router_cut.spef
	$(call expect_failure,$@,$(CLOCK_DIR)/selftest/ss.log,\
	  $(call clock_session,ss,$(CLOCK_DIR)/selftest/ss.tsv,$(CLOCK_DIR)/selftest/router_cut.spef),clock-figures ss: .* FAIL)

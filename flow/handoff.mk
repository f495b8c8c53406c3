# Hand-off views of the router and the cluster for chip integration

HANDOFF_DIR := build/handoff
HANDOFF_READBACK_DIR := build/handoff_readback
HANDOFF_LEVELS := router cluster
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff handoff-views handoff-readback selftest-handoff

handoff: $(HANDOFF_DIR)/manifest.txt

# The cluster's Liberty, SPEF and netlist come from the rule of its LEF
$(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER_VIEW_DIR)/zrtr_cluster_$(corner).lib $(CLUSTER_VIEW_DIR)/zrtr_cluster_$(corner).spef) \
  $(CLUSTER_VIEW_DIR)/zrtr_cluster.v: $(CLUSTER_VIEW_DIR)/zrtr_cluster.lef

# Files of one level: GDS, abstract, netlist, Liberty and SPEF per corner, SDC per mode
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/zrtr_$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

handoff-views: $(HANDOFF_FILES)

$(HANDOFF_DIR)/router/zrtr_router.gds: $(ROUTER_DIR)/6_final.gds
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/cluster/zrtr_cluster.gds: $(CLUSTER_DIR)/6_final.gds
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/router/zrtr_router%: $(ROUTER_VIEW_DIR)/zrtr_router%
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/cluster/zrtr_cluster%: $(CLUSTER_VIEW_DIR)/zrtr_cluster%
	@mkdir -p $(@D) && cp $< $@

# Constraints of each mode, written against the routed block
$(HANDOFF_DIR)/router/zrtr_router_%.sdc: flow/sdc/router_%.sdc $(ROUTER_DIR)/6_final.def flow/common/handoff_sdc.tcl $(SDC_FILES)
	@echo "Constraints of zrtr_router, $* mode"
	@mkdir -p $(@D)
	@$(ROUTER_LAYOUT_ENV) SDC_FILE=$< HANDOFF_SDC=$@ $(PNR_RUN) flow/common/handoff_sdc.tcl \
	  > $(ROUTER_DIR)/logs/7_sdc_$*.log 2>&1 || (tail -20 $(ROUTER_DIR)/logs/7_sdc_$*.log; exit 1)

$(HANDOFF_DIR)/cluster/zrtr_cluster_%.sdc: flow/sdc/cluster_%.sdc $(CLUSTER_DIR)/6_final.def flow/common/handoff_sdc.tcl $(SDC_FILES)
	@echo "Constraints of zrtr_cluster, $* mode"
	@mkdir -p $(@D)
	@$(CLUSTER_LAYOUT_ENV) SDC_FILE=$< HANDOFF_SDC=$@ $(PNR_RUN) flow/common/handoff_sdc.tcl \
	  > $(CLUSTER_DIR)/logs/7_sdc_$*.log 2>&1 || (tail -20 $(CLUSTER_DIR)/logs/7_sdc_$*.log; exit 1)

# Every Liberty view says in its comment what its queue SRAM paths rest on.
# The SRAM has a single typical view, so TT is typical-only, and the SRAM
# arcs at SS and FF are estimates.
HANDOFF_NOTE_tt := Typical-only view. The queue SRAM paths rest on its single typical timing view.
HANDOFF_NOTE_ss := The queue SRAM paths rest on its single typical timing view and are estimates.
HANDOFF_NOTE_ff := $(HANDOFF_NOTE_ss)
HANDOFF_NOTE_spef := The kit has one set of extraction rules, so the SPEF of the three corners agree to within rounding.
HANDOFF_NOTE_gds := The queue SRAM cells (fakeregfile_128x64) have no layout of their own in the kit and are empty.

define handoff_liberty
	@mkdir -p $(@D)
	@sed '0,/^  comment : "";/s//  comment : "$(HANDOFF_NOTE_$(1))";/' $< > $@
	@grep -q '^  comment : "$(HANDOFF_NOTE_$(1))";' $@ || (rm -f $@; echo "$@: no library comment to mark"; exit 1)
endef

$(HANDOFF_DIR)/router/zrtr_router_%.lib: $(ROUTER_VIEW_DIR)/zrtr_router_%.lib
	$(call handoff_liberty,$*)

$(HANDOFF_DIR)/cluster/zrtr_cluster_%.lib: $(CLUSTER_VIEW_DIR)/zrtr_cluster_%.lib
	$(call handoff_liberty,$*)

# Read-back, as the level above reads each view: LEF, Liberty, netlist with
# its SPEF and every SDC in the router at each corner, and the GDS in KLayout.
# The cluster is linked with the router's handed-off LEF and Liberty.
handoff_cell_libs = $(call corner_libs,$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))))
handoff_macro_lefs = $(if $(filter router,$(1)),$(SRAM_LEF),$(HANDOFF_DIR)/router/zrtr_router.lef)
handoff_macro_libs = $(if $(filter router,$(1)),$(SRAM_LIB),$(HANDOFF_DIR)/router/zrtr_router_$(2).lib)

# Arguments: level, corner, LEF, Liberty
handoff_readback = HANDOFF_DESIGN=zrtr_$(1) HANDOFF_CORNER=$(2) HANDOFF_LEF=$(3) HANDOFF_LIB=$(4) \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/zrtr_$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/zrtr_$(1)_$(2).spef \
  HANDOFF_SDCS="$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/zrtr_$(1)_$(mode).sdc)" \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call handoff_macro_lefs,$(1))" \
  CORNER_LIBS="$(call handoff_cell_libs,$(2)) $(call handoff_macro_libs,$(1),$(2))" \
  $(PNR_RUN) flow/common/handoff_readback.tcl

# Arguments: level
handoff_gds_readback = $(PYTHON) flow/scripts/handoff_gds.py --gds $(HANDOFF_DIR)/$(1)/zrtr_$(1).gds \
  --lef $(HANDOFF_DIR)/$(1)/zrtr_$(1).lef --top zrtr_$(1) --allow-empty 'fakeregfile_.*'

HANDOFF_READBACKS := $(foreach level,$(HANDOFF_LEVELS), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK_DIR)/$(level)_$(corner).log) $(HANDOFF_READBACK_DIR)/$(level)_gds.log)

handoff-readback: $(HANDOFF_READBACKS)

# A read-back log is kept only when it passed
define readback_run
	@mkdir -p $(@D)
	@$(1) > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@tail -1 $@.part
	@mv $@.part $@
endef

$(HANDOFF_READBACK_DIR)/router_gds.log: $(call handoff_files,router) flow/scripts/handoff_gds.py
	$(call readback_run,$(call handoff_gds_readback,router))

$(HANDOFF_READBACK_DIR)/cluster_gds.log: $(call handoff_files,cluster) flow/scripts/handoff_gds.py
	$(call readback_run,$(call handoff_gds_readback,cluster))

$(HANDOFF_READBACK_DIR)/router_%.log: $(call handoff_files,router) flow/common/handoff_readback.tcl
	$(call readback_run,$(call handoff_readback,router,$*,$(HANDOFF_DIR)/router/zrtr_router.lef,$(HANDOFF_DIR)/router/zrtr_router_$*.lib))

$(HANDOFF_READBACK_DIR)/cluster_%.log: $(call handoff_files,cluster) $(call handoff_files,router) flow/common/handoff_readback.tcl
	$(call readback_run,$(call handoff_readback,cluster,$*,$(HANDOFF_DIR)/cluster/zrtr_cluster.lef,$(HANDOFF_DIR)/cluster/zrtr_cluster_$*.lib))

# Manifest of every handed-off file, made again on each call since the
# commit and the state of the tree can change without any view changing
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_READBACKS) flow/scripts/handoff_manifest.py FORCE
	@$(PYTHON) flow/scripts/handoff_manifest.py --root $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) \
	  --note 'zrtr_*_tt.lib=$(HANDOFF_NOTE_tt)' --note 'zrtr_*_ss.lib=$(HANDOFF_NOTE_ss)' \
	  --note 'zrtr_*_ff.lib=$(HANDOFF_NOTE_ff)' --note '*.spef=$(HANDOFF_NOTE_spef)' \
	  --note '*.gds=$(HANDOFF_NOTE_gds)' --out $@
	@echo "Hand-off views and manifest in $(HANDOFF_DIR)"

# The read-back on a cut-off LEF and a cut-off Liberty of the router
HANDOFF_SELFTEST_DIR := $(HANDOFF_READBACK_DIR)/selftest

selftest-handoff: $(call handoff_files,router)
	$(call expect_failure,$@ (LEF),$(HANDOFF_SELFTEST_DIR)/truncated_lef.log,\
	  $(call handoff_readback,router,ss,tests/cases/handoff_truncated.lef,$(HANDOFF_DIR)/router/zrtr_router_ss.lib),handoff-readback zrtr_router ss: LEF .* FAIL)
	$(call expect_failure,$@ (Liberty),$(HANDOFF_SELFTEST_DIR)/truncated_lib.log,\
	  $(call handoff_readback,router,ss,$(HANDOFF_DIR)/router/zrtr_router.lef,tests/cases/handoff_truncated.lib),handoff-readback zrtr_router ss: Liberty .* FAIL)

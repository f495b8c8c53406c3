# Release 1.4 at the top: the cluster of release 1.3 with the ECO router's
# views, and the project's checks on the ECO revision

ECO_CLUSTER_DIR := $(ECO_DIR)/cluster

.PHONY: gds-eco-cluster views-eco-cluster signoff-router-eco signoff-cluster-eco checks-eco

# The cluster's release 1.3 layout with the ECO router's GDS in its eight places
gds-eco-cluster: $(ECO_CLUSTER_DIR)/6_final.gds

$(ECO_CLUSTER_DIR)/6_final.gds: $(CLUSTER_DIR)/6_final.def $(ECO_ROUTER_DIR)/6_final.gds \
  $(ECO_ROUTER_DIR)/zrtr_router.lef flow/scripts/def_to_gds.py
	@echo "GDS of zrtr_cluster with the ECO router"
	@mkdir -p $(ECO_CLUSTER_DIR)/logs
	@$(PYTHON) flow/scripts/def_to_gds.py --def $< --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_ROUTER_DIR)/zrtr_router.lef --gds $(CELL_GDS) $(ECO_ROUTER_DIR)/6_final.gds \
	  --layer-map $(LAYER_MAP) --allow-empty 'fakeregfile_.*' > $(ECO_CLUSTER_DIR)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(ECO_CLUSTER_DIR)/logs/6_gds.log; exit 1)

# Sign-off of both levels of the ECO revision
signoff-router-eco: $(ECO_DIR)/designs/router.json final-eco-router views-eco-router
	$(SIGNOFF) run signoff/router_eco.toml

signoff-cluster-eco: $(ECO_DIR)/designs/cluster.json $(ECO_CLUSTER_DIR)/6_final.gds views-cluster views-eco-router
	$(SIGNOFF) run signoff/cluster_eco.toml

# The project's checks on the ECO revision: patched sources, and netlists and
# DEF written from the ECO's final database in place of the placed ones. The
# floorplan is release 1.3's, so utilization is not repeated. The ECO puts
# two new flops into the router's chain 0 and six into chain 1.
ECO_CHECKS := equiv-router equiv-cluster scan-shift xprop reset-state slvt-share port-latency flat-timing latency \
  sram-duty match-extras
ECO_ROUTER_CHAIN_LENGTHS ?= 1317 1321

checks-eco: $(ECO_SOURCE_DIR)/tests_patched final-eco-router views-eco-router
	@$(MAKE) --no-print-directory checks CHECKS="$(ECO_CHECKS)" CHECKS_DIR=$(ECO_DIR)/checks \
	  EQUIV_DIR=$(ECO_DIR)/checks/equiv FLAT_DIR=$(ECO_DIR)/flat \
	  CHECK_RTL_DIR=$(ECO_SOURCE_DIR)/rtl CHECK_TB_DIR=$(ECO_SOURCE_DIR)/tb \
	  CHECK_ROUTER_ODB=$(ECO_ROUTER_DIR)/6_final.odb CHECK_ROUTER_DEF=$(ECO_ROUTER_DIR)/6_final.def \
	  CHECK_ROUTER_NETLIST=$(ECO_ROUTER_DIR)/6_final.v CHECK_ROUTER_VIEWS=$(ECO_ROUTER_DIR) \
	  CHECK_ROUTER_EQUIV_ODB=$(ECO_ROUTER_DIR)/6_final.odb CHECK_ROUTER_STAGES=$(ECO_ROUTER_DIR)/stages \
	  ROUTER_CHAIN_LENGTHS="$(ECO_ROUTER_CHAIN_LENGTHS)"

# Hand-off views of the cluster over the ECO router: the release 1.3 database
# with the ECO router's abstract and timing views, one corner a session
ECO_CLUSTER_VIEW_RUN = $(KIT_ENV) DESIGN=zrtr_cluster BUILD_DIR=$(CLUSTER_DIR) SDC_FILE=$(CLUSTER_SDC) \
  MACRO_LEFS="$(ECO_ROUTER_DIR)/zrtr_router.lef" SLOW_LIBS="$(SLOW_CELL_LIBS) $(ECO_ROUTER_DIR)/zrtr_router_ss.lib" \
  FLOW_HOOKS=$(FLOW_HOOKS) VIEW_DIR=$(ECO_CLUSTER_DIR) $(PNR_RUN) flow/common/views.tcl

views-eco-cluster: $(ECO_CLUSTER_DIR)/zrtr_cluster.lef

$(ECO_CLUSTER_DIR)/zrtr_cluster.lef: $(CLUSTER_DIR)/views.key $(ECO_ROUTER_DIR)/zrtr_router.lef
	@echo "Views of zrtr_cluster with the ECO router"
	@mkdir -p $(ECO_CLUSTER_DIR)/logs
	@$(call timed_run,$(ECO_CLUSTER_DIR),7_views_ss,VIEW_CORNER=ss CORNER_LIBS="$(SLOW_CELL_LIBS) $(ECO_ROUTER_DIR)/zrtr_router_ss.lib" $(ECO_CLUSTER_VIEW_RUN))
	@$(call timed_run,$(ECO_CLUSTER_DIR),7_views_tt,VIEW_CORNER=tt CORNER_LIBS="$(TYPICAL_CELL_LIBS) $(ECO_ROUTER_DIR)/zrtr_router_tt.lib" $(ECO_CLUSTER_VIEW_RUN))
	@$(call timed_run,$(ECO_CLUSTER_DIR),7_views_ff,VIEW_CORNER=ff CORNER_LIBS="$(FAST_CELL_LIBS) $(ECO_ROUTER_DIR)/zrtr_router_ff.lib" $(ECO_CLUSTER_VIEW_RUN))

$(foreach corner,ss tt ff,$(ECO_CLUSTER_DIR)/zrtr_cluster_$(corner).lib $(ECO_CLUSTER_DIR)/zrtr_cluster_$(corner).spef) \
  $(ECO_CLUSTER_DIR)/zrtr_cluster.v: $(ECO_CLUSTER_DIR)/zrtr_cluster.lef

# Layout flow of the router partition and the cluster top, from synthesis to
# GDS and the hand-off views. Each stage keeps a key file, a hash of the
# content of its inputs, and runs again only when that key changes.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ROUTER_DIR ?= build/router
CLUSTER_DIR ?= build/cluster
PKG_SOURCE ?= rtl/common/zrtr_pkg.sv

# Kit views by corner, RVT and LVT: slow for synthesis and setup, fast for
# hold from the clock tree on, typical for the hand-off views
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS := RVT LVT
corner_libs = $(foreach vt,$(THRESHOLDS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_CELL_LIBS := $(call corner_libs,SS)
FAST_CELL_LIBS := $(call corner_libs,FF)
TYPICAL_CELL_LIBS := $(call corner_libs,TT)

# The queue SRAM has one view for every corner, and goes last
SRAM_LIB := $(KIT_LIB)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

KEY = sh flow/scripts/content_key.sh

# Run a layout stage into its log, keep its wall time, and show the log's end if it fails
timed_run = start=$$(date +%s); $(3) > $(1)/logs/$(2).log 2>&1 \
  || { tail -20 $(1)/logs/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/logs/run_times.txt

SDC_FILES := $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)
COMMON_RTL := $(PKG_SOURCE) $(filter-out rtl/common/zrtr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
ROUTER_RTL := $(sort $(wildcard rtl/router/*.sv))
CLUSTER_RTL := $(sort $(wildcard rtl/cluster/*.sv))

KIT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" DONT_USE="$(DONT_USE)"
SDC_HELPERS := /opt/signoff
SYNTH_ENV = THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DEFINES="" SYNTH_SDC_DIR=$(SDC_HELPERS)

# GDS: the kit's cells streamed into the layout by KLayout
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: synth place synth-router floorplan-router global-router place-router \
  cts-router global-route-router route-router final-router views-router gds \
  synth-cluster floorplan-cluster global-cluster place-cluster cts-cluster global-route-cluster \
  route-cluster final-cluster views-cluster ci-flow check-floorplan check-router check-cluster check-pins FORCE
FORCE:

synth: synth-router synth-cluster
place: place-router place-cluster

# Router

ROUTER_SDC ?= flow/sdc/router_func.sdc
ROUTER_LAYOUT_ENV = $(KIT_ENV) DESIGN=zrtr_router BUILD_DIR=$(ROUTER_DIR) \
  SDC_FILE=$(ROUTER_SDC) MACRO_LEFS="$(SRAM_LEF)" SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIB)"

synth-router: $(ROUTER_DIR)/1_synth.v
floorplan-router: $(ROUTER_DIR)/2_floorplan.odb
global-router: $(ROUTER_DIR)/3_1_global.odb
place-router: $(ROUTER_DIR)/3_place.odb $(ROUTER_DIR)/place.png

$(ROUTER_DIR)/synth.key: $(COMMON_RTL) $(ROUTER_RTL) $(SDC_FILES) tools/synth.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(SLOW_CELL_LIBS) $(SRAM_LIB) $(DONT_USE) $(ROUTER_SDC)
$(ROUTER_DIR)/1_synth.v: $(ROUTER_DIR)/synth.key
	@mkdir -p $(ROUTER_DIR)/logs
	@echo "Synthesis of zrtr_router"
	@$(SYNTH_ENV) SYNTH_TOP=zrtr_router SYNTH_OUT_DIR=$(ROUTER_DIR) SYNTH_BLACKBOXES="" \
	  SYNTH_SOURCES="$(COMMON_RTL) $(ROUTER_RTL)" SYNTH_SDC=$(ROUTER_SDC) \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIB)" \
	  $(SYNTH_RUN) > $(ROUTER_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ROUTER_DIR)/logs/1_synth.log; exit 1)
	@grep -h "cells" $(ROUTER_DIR)/synth_results.txt | head -3

$(ROUTER_DIR)/floorplan.key: $(ROUTER_DIR)/1_synth.v flow/router/floorplan.tcl flow/router/pins.tcl flow/common/pin_script.tcl flow/router/pdn.tcl \
  flow/router/settings.tcl flow/common/open.tcl flow/common/scan_swap.tcl $(SDC_FILES) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC)
$(ROUTER_DIR)/2_floorplan.odb: $(ROUTER_DIR)/floorplan.key
	@echo "Floorplan of zrtr_router"
	@$(ROUTER_LAYOUT_ENV) $(PNR_RUN) flow/router/floorplan.tcl > $(ROUTER_DIR)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(ROUTER_DIR)/logs/2_floorplan.log; exit 1)

$(ROUTER_DIR)/global.key: $(ROUTER_DIR)/2_floorplan.odb flow/router/global_place.tcl \
  flow/router/settings.tcl flow/common/open.tcl flow/common/scan_stitch.tcl $(SDC_FILES) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC)
$(ROUTER_DIR)/3_1_global.odb: $(ROUTER_DIR)/global.key
	@echo "Global placement of zrtr_router"
	@$(ROUTER_LAYOUT_ENV) $(PNR_RUN) flow/router/global_place.tcl > $(ROUTER_DIR)/logs/3_1_global.log 2>&1 \
	  || (tail -20 $(ROUTER_DIR)/logs/3_1_global.log; exit 1)

$(ROUTER_DIR)/place.key: $(ROUTER_DIR)/3_1_global.odb flow/router/place.tcl \
  flow/router/settings.tcl flow/common/open.tcl $(SDC_FILES) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC)
$(ROUTER_DIR)/3_place.odb: $(ROUTER_DIR)/place.key
	@echo "Placement of zrtr_router"
	@$(ROUTER_LAYOUT_ENV) $(PNR_RUN) flow/router/place.tcl > $(ROUTER_DIR)/logs/3_place.log 2>&1 \
	  || (tail -20 $(ROUTER_DIR)/logs/3_place.log; exit 1)
	@head -2 $(ROUTER_DIR)/place_timing.txt

$(ROUTER_DIR)/place.png: $(ROUTER_DIR)/3_place.odb flow/common/picture.tcl
	@$(KIT_ENV) MACRO_LEFS="$(SRAM_LEF)" PICTURE_DEF=$(ROUTER_DIR)/3_place.def \
	  PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(ROUTER_DIR)/logs/picture.log 2>&1

# Clock tree, routing and finishing, timed at the slow and fast corners
ROUTER_LATE_ENV = $(ROUTER_LAYOUT_ENV) FAST_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIB)" FLOW_HOOKS=$(FLOW_HOOKS)
hook = flow/common/hooks.tcl $(wildcard $(FLOW_HOOKS)/$(1).tcl)
ROUTER_LATE_INPUTS = flow/router/settings.tcl flow/router/finish_settings.tcl flow/common/open.tcl $(SDC_FILES)

cts-router: $(ROUTER_DIR)/4_cts.odb
global-route-router: $(ROUTER_DIR)/5_1_grt.odb
route-router: $(ROUTER_DIR)/5_route.odb
final-router: $(ROUTER_DIR)/6_final.def $(ROUTER_DIR)/6_final.gds $(ROUTER_DIR)/final.png

$(ROUTER_DIR)/cts.key: $(ROUTER_DIR)/3_place.odb flow/router/cts.tcl $(call hook,clock_tree) $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(FAST_CELL_LIBS)
$(ROUTER_DIR)/4_cts.odb: $(ROUTER_DIR)/cts.key
	@echo "Clock tree of zrtr_router"
	@$(call timed_run,$(ROUTER_DIR),4_cts,$(ROUTER_LATE_ENV) $(PNR_RUN) flow/router/cts.tcl)
	@head -4 $(ROUTER_DIR)/cts_timing.txt

$(ROUTER_DIR)/grt.key: $(ROUTER_DIR)/4_cts.odb flow/router/global_route.tcl $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(FAST_CELL_LIBS)
$(ROUTER_DIR)/5_1_grt.odb: $(ROUTER_DIR)/grt.key
	@echo "Global route of zrtr_router"
	@$(call timed_run,$(ROUTER_DIR),5_1_grt,$(ROUTER_LATE_ENV) $(PNR_RUN) flow/router/global_route.tcl)
	@head -4 $(ROUTER_DIR)/grt_timing.txt

$(ROUTER_DIR)/route.key: $(ROUTER_DIR)/5_1_grt.odb flow/common/detail_route.tcl $(call hook,detail_route) $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(FAST_CELL_LIBS)
$(ROUTER_DIR)/5_route.odb: $(ROUTER_DIR)/route.key
	@echo "Detailed route of zrtr_router"
	@$(call timed_run,$(ROUTER_DIR),5_route,$(ROUTER_LATE_ENV) LEVEL=router $(PNR_RUN) flow/common/detail_route.tcl)

$(ROUTER_DIR)/repair.key: $(ROUTER_DIR)/5_route.odb flow/common/route_repair.tcl $(call hook,route_repair) $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(FAST_CELL_LIBS)
$(ROUTER_DIR)/5_2_repair.odb: $(ROUTER_DIR)/repair.key
	@echo "Repair on the routed router"
	@$(call timed_run,$(ROUTER_DIR),5_2_repair,$(ROUTER_LATE_ENV) LEVEL=router $(PNR_RUN) flow/common/route_repair.tcl)

$(ROUTER_DIR)/final.key: $(ROUTER_DIR)/5_2_repair.odb flow/common/final.tcl $(call hook,extract) $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(FAST_CELL_LIBS)
$(ROUTER_DIR)/6_final.def: $(ROUTER_DIR)/final.key
	@echo "Fill and final reports of zrtr_router"
	@$(call timed_run,$(ROUTER_DIR),6_final,$(ROUTER_LATE_ENV) LEVEL=router FINAL_FROM=5_2_repair $(PNR_RUN) flow/common/final.tcl)
	@head -8 $(ROUTER_DIR)/final_timing.txt
$(ROUTER_DIR)/6_final.odb $(ROUTER_DIR)/6_final.v: $(ROUTER_DIR)/6_final.def

$(ROUTER_DIR)/6_final.gds: $(ROUTER_DIR)/6_final.def flow/scripts/def_to_gds.py
	@echo "GDS of zrtr_router"
	@$(PYTHON) flow/scripts/def_to_gds.py --def $< --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) \
	  --layer-map $(LAYER_MAP) --allow-empty 'fakeregfile_.*' > $(ROUTER_DIR)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(ROUTER_DIR)/logs/6_gds.log; exit 1)

$(ROUTER_DIR)/final.png: $(ROUTER_DIR)/6_final.def flow/common/picture.tcl
	@$(KIT_ENV) MACRO_LEFS="$(SRAM_LEF)" PICTURE_DEF=$(ROUTER_DIR)/6_final.def \
	  PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(ROUTER_DIR)/logs/final_picture.log 2>&1

# Hand-off views of the routed router, one session a corner, since with
# several corners loaded every model takes the slow clock-to-output
ROUTER_VIEW_DIR := $(ROUTER_DIR)
ROUTER_VIEW_RUN = $(ROUTER_LAYOUT_ENV) FLOW_HOOKS=$(FLOW_HOOKS) VIEW_DIR=$(ROUTER_VIEW_DIR) $(PNR_RUN) flow/common/views.tcl
views-router: $(ROUTER_VIEW_DIR)/zrtr_router.lef

$(ROUTER_DIR)/views.key: $(ROUTER_DIR)/6_final.odb flow/common/views.tcl $(call hook,extract) $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
$(ROUTER_VIEW_DIR)/zrtr_router.lef: $(ROUTER_DIR)/views.key
	@echo "Views of zrtr_router"
	@mkdir -p $(ROUTER_VIEW_DIR)
	@$(call timed_run,$(ROUTER_DIR),7_views_ss,VIEW_CORNER=ss CORNER_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIB)" $(ROUTER_VIEW_RUN))
	@$(call timed_run,$(ROUTER_DIR),7_views_tt,VIEW_CORNER=tt CORNER_LIBS="$(TYPICAL_CELL_LIBS) $(SRAM_LIB)" $(ROUTER_VIEW_RUN))
	@$(call timed_run,$(ROUTER_DIR),7_views_ff,VIEW_CORNER=ff CORNER_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIB)" $(ROUTER_VIEW_RUN))
$(foreach corner,ss tt ff,$(ROUTER_VIEW_DIR)/zrtr_router_$(corner).lib $(ROUTER_VIEW_DIR)/zrtr_router_$(corner).spef) \
  $(ROUTER_VIEW_DIR)/zrtr_router.v: $(ROUTER_VIEW_DIR)/zrtr_router.lef

# Floorplan and scan targets, on the router's DEF
check-router: $(ROUTER_DIR)/3_place.odb
	@python3 flow/scripts/check_floorplan.py --level router --def $(ROUTER_DIR)/3_place.def \
	  --floorplan-def $(ROUTER_DIR)/2_floorplan.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --settings flow/router/settings.tcl

# Continuous integration: the router through global placement, then its
# floorplan and scan targets as a step of their own, so that the steps that
# read the placed router run whatever the targets give
ci-flow: $(ROUTER_DIR)/3_1_global.odb
	@echo "Design checks of zrtr_router"
	@$(ROUTER_LAYOUT_ENV) CHECK_STAGE=3_1_global $(PNR_RUN) flow/common/check_design.tcl \
	  > $(ROUTER_DIR)/logs/check_design.log 2>&1 || (cat $(ROUTER_DIR)/logs/check_design.log; exit 1)
	@tail -1 $(ROUTER_DIR)/logs/check_design.log

check-floorplan: $(ROUTER_DIR)/3_1_global.odb
	@python3 flow/scripts/check_floorplan.py --level router --def $(ROUTER_DIR)/3_1_global.def \
	  --floorplan-def $(ROUTER_DIR)/2_floorplan.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --settings flow/router/settings.tcl

# Cluster top, with the routed router's views as its partition

CLUSTER_SDC ?= flow/sdc/cluster_func.sdc
ROUTER_LEF := $(ROUTER_VIEW_DIR)/zrtr_router.lef
ROUTER_VIEWS := $(ROUTER_LEF) $(ROUTER_VIEW_DIR)/zrtr_router_ss.lib
CLUSTER_LAYOUT_ENV = $(KIT_ENV) DESIGN=zrtr_cluster BUILD_DIR=$(CLUSTER_DIR) \
  SDC_FILE=$(CLUSTER_SDC) MACRO_LEFS="$(ROUTER_LEF)" \
  SLOW_LIBS="$(SLOW_CELL_LIBS) $(ROUTER_VIEW_DIR)/zrtr_router_ss.lib"

synth-cluster: $(CLUSTER_DIR)/1_synth.v
floorplan-cluster: $(CLUSTER_DIR)/2_floorplan.odb
global-cluster: $(CLUSTER_DIR)/3_1_global.odb
place-cluster: $(CLUSTER_DIR)/3_place.odb $(CLUSTER_DIR)/place.png

$(CLUSTER_DIR)/synth.key: $(COMMON_RTL) $(CLUSTER_RTL) $(ROUTER_VIEWS) $(SDC_FILES) tools/synth.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(SLOW_CELL_LIBS) $(DONT_USE) $(CLUSTER_SDC)
$(CLUSTER_DIR)/1_synth.v: $(CLUSTER_DIR)/synth.key
	@mkdir -p $(CLUSTER_DIR)/logs
	@echo "Synthesis of zrtr_cluster"
	@$(SYNTH_ENV) SYNTH_TOP=zrtr_cluster SYNTH_OUT_DIR=$(CLUSTER_DIR) SYNTH_BLACKBOXES="" \
	  SYNTH_SOURCES="$(COMMON_RTL) $(CLUSTER_RTL)" SYNTH_SDC=$(CLUSTER_SDC) \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(ROUTER_VIEW_DIR)/zrtr_router_ss.lib" \
	  $(SYNTH_RUN) > $(CLUSTER_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(CLUSTER_DIR)/logs/1_synth.log; exit 1)
	@grep -h "cells" $(CLUSTER_DIR)/synth_results.txt | head -3

$(CLUSTER_DIR)/floorplan.key: $(CLUSTER_DIR)/1_synth.v $(ROUTER_VIEWS) flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/common/pin_script.tcl \
  flow/cluster/pdn.tcl flow/cluster/settings.tcl flow/common/open.tcl flow/common/scan_swap.tcl $(SDC_FILES) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(CLUSTER_SDC)
$(CLUSTER_DIR)/2_floorplan.odb: $(CLUSTER_DIR)/floorplan.key
	@echo "Floorplan of zrtr_cluster"
	@$(CLUSTER_LAYOUT_ENV) $(PNR_RUN) flow/cluster/floorplan.tcl > $(CLUSTER_DIR)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(CLUSTER_DIR)/logs/2_floorplan.log; exit 1)

$(CLUSTER_DIR)/global.key: $(CLUSTER_DIR)/2_floorplan.odb flow/cluster/global_place.tcl \
  flow/cluster/settings.tcl flow/common/open.tcl flow/common/scan_stitch.tcl $(SDC_FILES) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(CLUSTER_SDC)
$(CLUSTER_DIR)/3_1_global.odb: $(CLUSTER_DIR)/global.key
	@echo "Global placement of zrtr_cluster"
	@$(CLUSTER_LAYOUT_ENV) $(PNR_RUN) flow/cluster/global_place.tcl > $(CLUSTER_DIR)/logs/3_1_global.log 2>&1 \
	  || (tail -20 $(CLUSTER_DIR)/logs/3_1_global.log; exit 1)

$(CLUSTER_DIR)/place.key: $(CLUSTER_DIR)/3_1_global.odb flow/cluster/place.tcl \
  flow/cluster/settings.tcl flow/common/open.tcl $(SDC_FILES) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(CLUSTER_SDC)
$(CLUSTER_DIR)/3_place.odb: $(CLUSTER_DIR)/place.key
	@echo "Placement of zrtr_cluster"
	@$(CLUSTER_LAYOUT_ENV) $(PNR_RUN) flow/cluster/place.tcl > $(CLUSTER_DIR)/logs/3_place.log 2>&1 \
	  || (tail -20 $(CLUSTER_DIR)/logs/3_place.log; exit 1)
	@head -2 $(CLUSTER_DIR)/place_timing.txt

$(CLUSTER_DIR)/place.png: $(CLUSTER_DIR)/3_place.odb flow/common/picture.tcl
	@$(KIT_ENV) MACRO_LEFS="$(ROUTER_LEF)" PICTURE_DEF=$(CLUSTER_DIR)/3_place.def \
	  PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(CLUSTER_DIR)/logs/picture.log 2>&1

# Pins held at both levels: every built pin on its committed place, and the
# cluster's east and west mesh pins by the abutment rule
check-pins: $(ROUTER_DIR)/2_floorplan.odb $(CLUSTER_DIR)/2_floorplan.odb
	@python3 flow/scripts/pin_placement.py --def $(ROUTER_DIR)/2_floorplan.def --check flow/router/pins.tcl
	@python3 flow/scripts/pin_placement.py --def $(CLUSTER_DIR)/2_floorplan.def --check flow/cluster/pins.tcl \
	  --abutment flow/cluster/pins.tcl

check-cluster: $(CLUSTER_DIR)/3_place.odb
	@python3 flow/scripts/check_floorplan.py --level cluster --def $(CLUSTER_DIR)/3_place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(ROUTER_LEF) --settings flow/cluster/settings.tcl

# Cluster clock tree, routing and finishing, at the slow and fast corners
CLUSTER_LATE_ENV = $(CLUSTER_LAYOUT_ENV) FLOW_HOOKS=$(FLOW_HOOKS) \
  FAST_LIBS="$(FAST_CELL_LIBS) $(ROUTER_VIEW_DIR)/zrtr_router_ff.lib"
CLUSTER_LATE_INPUTS = flow/cluster/settings.tcl flow/cluster/finish_settings.tcl flow/common/open.tcl $(SDC_FILES) \
  $(ROUTER_VIEW_DIR)/zrtr_router_ff.lib

cts-cluster: $(CLUSTER_DIR)/4_cts.odb
global-route-cluster: $(CLUSTER_DIR)/5_1_grt.odb
route-cluster: $(CLUSTER_DIR)/5_route.odb
final-cluster: $(CLUSTER_DIR)/6_final.def $(CLUSTER_DIR)/6_final.gds $(CLUSTER_DIR)/final.png

$(CLUSTER_DIR)/cts.key: $(CLUSTER_DIR)/3_place.odb flow/cluster/cts.tcl $(call hook,clock_tree) $(CLUSTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(CLUSTER_SDC) $(FAST_CELL_LIBS)
$(CLUSTER_DIR)/4_cts.odb: $(CLUSTER_DIR)/cts.key
	@echo "Clock tree of zrtr_cluster"
	@$(call timed_run,$(CLUSTER_DIR),4_cts,$(CLUSTER_LATE_ENV) $(PNR_RUN) flow/cluster/cts.tcl)
	@head -4 $(CLUSTER_DIR)/cts_timing.txt

$(CLUSTER_DIR)/grt.key: $(CLUSTER_DIR)/4_cts.odb flow/cluster/global_route.tcl $(CLUSTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(CLUSTER_SDC) $(FAST_CELL_LIBS)
$(CLUSTER_DIR)/5_1_grt.odb: $(CLUSTER_DIR)/grt.key
	@echo "Global route of zrtr_cluster"
	@$(call timed_run,$(CLUSTER_DIR),5_1_grt,$(CLUSTER_LATE_ENV) $(PNR_RUN) flow/cluster/global_route.tcl)
	@head -4 $(CLUSTER_DIR)/grt_timing.txt

$(CLUSTER_DIR)/route.key: $(CLUSTER_DIR)/5_1_grt.odb flow/common/detail_route.tcl $(call hook,detail_route) $(CLUSTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(CLUSTER_SDC) $(FAST_CELL_LIBS)
$(CLUSTER_DIR)/5_route.odb: $(CLUSTER_DIR)/route.key
	@echo "Detailed route of zrtr_cluster"
	@$(call timed_run,$(CLUSTER_DIR),5_route,$(CLUSTER_LATE_ENV) LEVEL=cluster $(PNR_RUN) flow/common/detail_route.tcl)

$(CLUSTER_DIR)/final.key: $(CLUSTER_DIR)/5_route.odb flow/common/final.tcl $(call hook,extract) $(CLUSTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(CLUSTER_SDC) $(FAST_CELL_LIBS)
$(CLUSTER_DIR)/6_final.def: $(CLUSTER_DIR)/final.key
	@echo "Fill and final reports of zrtr_cluster"
	@$(call timed_run,$(CLUSTER_DIR),6_final,$(CLUSTER_LATE_ENV) LEVEL=cluster $(PNR_RUN) flow/common/final.tcl)
	@head -8 $(CLUSTER_DIR)/final_timing.txt
$(CLUSTER_DIR)/6_final.odb $(CLUSTER_DIR)/6_final.v: $(CLUSTER_DIR)/6_final.def

# The router's GDS comes in as one cell, with its register files still empty
$(CLUSTER_DIR)/6_final.gds: $(CLUSTER_DIR)/6_final.def $(ROUTER_DIR)/6_final.gds flow/scripts/def_to_gds.py
	@echo "GDS of zrtr_cluster"
	@$(PYTHON) flow/scripts/def_to_gds.py --def $< --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(ROUTER_LEF) --gds $(CELL_GDS) $(ROUTER_DIR)/6_final.gds \
	  --layer-map $(LAYER_MAP) --allow-empty 'fakeregfile_.*' > $(CLUSTER_DIR)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(CLUSTER_DIR)/logs/6_gds.log; exit 1)

$(CLUSTER_DIR)/final.png: $(CLUSTER_DIR)/6_final.def flow/common/picture.tcl
	@$(KIT_ENV) MACRO_LEFS="$(ROUTER_LEF)" PICTURE_DEF=$(CLUSTER_DIR)/6_final.def \
	  PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(CLUSTER_DIR)/logs/final_picture.log 2>&1

# Hand-off views of the cluster
CLUSTER_VIEW_DIR := $(CLUSTER_DIR)
CLUSTER_VIEW_RUN = $(CLUSTER_LAYOUT_ENV) FLOW_HOOKS=$(FLOW_HOOKS) VIEW_DIR=$(CLUSTER_VIEW_DIR) $(PNR_RUN) flow/common/views.tcl
views-cluster: $(CLUSTER_VIEW_DIR)/zrtr_cluster.lef

$(CLUSTER_DIR)/views.key: $(CLUSTER_DIR)/6_final.odb flow/common/views.tcl $(call hook,extract) $(CLUSTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(CLUSTER_SDC) $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
$(CLUSTER_VIEW_DIR)/zrtr_cluster.lef: $(CLUSTER_DIR)/views.key $(ROUTER_VIEW_DIR)/zrtr_router.lef
	@echo "Views of zrtr_cluster"
	@mkdir -p $(CLUSTER_VIEW_DIR)
	@$(call timed_run,$(CLUSTER_DIR),7_views_ss,VIEW_CORNER=ss CORNER_LIBS="$(SLOW_CELL_LIBS) $(ROUTER_VIEW_DIR)/zrtr_router_ss.lib" $(CLUSTER_VIEW_RUN))
	@$(call timed_run,$(CLUSTER_DIR),7_views_tt,VIEW_CORNER=tt CORNER_LIBS="$(TYPICAL_CELL_LIBS) $(ROUTER_VIEW_DIR)/zrtr_router_tt.lib" $(CLUSTER_VIEW_RUN))
	@$(call timed_run,$(CLUSTER_DIR),7_views_ff,VIEW_CORNER=ff CORNER_LIBS="$(FAST_CELL_LIBS) $(ROUTER_VIEW_DIR)/zrtr_router_ff.lib" $(CLUSTER_VIEW_RUN))

# GDS of both levels
gds: $(ROUTER_DIR)/6_final.gds $(CLUSTER_DIR)/6_final.gds

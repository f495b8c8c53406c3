# Layout flow: synthesis, floorplan and placement of the router partition
# and the cluster top. Each stage keeps a key file, a hash of the content of
# its inputs, and runs again only when that key changes.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ROUTER_DIR ?= build/router
CLUSTER_DIR ?= build/cluster
PKG_SOURCE ?= rtl/common/zrtr_pkg.sv

# Kit views: slow corner, RVT and LVT, the queue SRAM last
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS := RVT LVT
SLOW_CELL_LIBS := $(foreach vt,$(THRESHOLDS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIB := $(KIT_LIB)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

KEY = sh flow/scripts/content_key.sh
SDC_FILES := $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)
COMMON_RTL := $(PKG_SOURCE) $(filter-out rtl/common/zrtr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
ROUTER_RTL := $(sort $(wildcard rtl/router/*.sv))
CLUSTER_RTL := $(sort $(wildcard rtl/cluster/*.sv))

KIT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" DONT_USE="$(DONT_USE)"
SDC_HELPERS := /opt/signoff
SYNTH_ENV = THREADS=$(THREADS) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DEFINES="" SYNTH_SDC_DIR=$(SDC_HELPERS)

.PHONY: synth place synth-router floorplan-router global-router place-router abstract-router \
  synth-cluster floorplan-cluster global-cluster place-cluster ci-flow check-router check-cluster FORCE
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
abstract-router: $(ROUTER_DIR)/zrtr_router.lef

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

$(ROUTER_DIR)/floorplan.key: $(ROUTER_DIR)/1_synth.v flow/router/floorplan.tcl flow/router/pdn.tcl \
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

# Abstract of the placed router for the cluster: LEF and slow-corner Liberty
$(ROUTER_DIR)/abstract.key: $(ROUTER_DIR)/3_place.odb flow/router/abstract.tcl flow/common/open.tcl $(SDC_FILES) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC)
$(ROUTER_DIR)/zrtr_router.lef: $(ROUTER_DIR)/abstract.key
	@echo "Abstract of zrtr_router"
	@$(ROUTER_LAYOUT_ENV) $(PNR_RUN) flow/router/abstract.tcl > $(ROUTER_DIR)/logs/4_abstract.log 2>&1 \
	  || (tail -20 $(ROUTER_DIR)/logs/4_abstract.log; exit 1)
$(ROUTER_DIR)/zrtr_router_slow.lib: $(ROUTER_DIR)/zrtr_router.lef

# Floorplan and scan targets, on the router's DEF
check-router: $(ROUTER_DIR)/3_place.odb
	@python3 flow/scripts/check_floorplan.py --level router --def $(ROUTER_DIR)/3_place.def \
	  --floorplan-def $(ROUTER_DIR)/2_floorplan.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --settings flow/router/settings.tcl

# Continuous integration: the router through global placement
ci-flow: $(ROUTER_DIR)/3_1_global.odb
	@echo "Design checks of zrtr_router"
	@$(ROUTER_LAYOUT_ENV) CHECK_STAGE=3_1_global $(PNR_RUN) flow/common/check_design.tcl \
	  > $(ROUTER_DIR)/logs/check_design.log 2>&1 || (cat $(ROUTER_DIR)/logs/check_design.log; exit 1)
	@tail -1 $(ROUTER_DIR)/logs/check_design.log
	@python3 flow/scripts/check_floorplan.py --level router --def $(ROUTER_DIR)/3_1_global.def \
	  --floorplan-def $(ROUTER_DIR)/2_floorplan.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --settings flow/router/settings.tcl

# Cluster top, with the placed router's abstract as its partition view

CLUSTER_SDC ?= flow/sdc/cluster_func.sdc
ROUTER_VIEWS := $(ROUTER_DIR)/zrtr_router.lef $(ROUTER_DIR)/zrtr_router_slow.lib
CLUSTER_LAYOUT_ENV = $(KIT_ENV) DESIGN=zrtr_cluster BUILD_DIR=$(CLUSTER_DIR) \
  SDC_FILE=$(CLUSTER_SDC) MACRO_LEFS="$(ROUTER_DIR)/zrtr_router.lef" \
  SLOW_LIBS="$(SLOW_CELL_LIBS) $(ROUTER_DIR)/zrtr_router_slow.lib"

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
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(ROUTER_DIR)/zrtr_router_slow.lib" \
	  $(SYNTH_RUN) > $(CLUSTER_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(CLUSTER_DIR)/logs/1_synth.log; exit 1)
	@grep -h "cells" $(CLUSTER_DIR)/synth_results.txt | head -3

$(CLUSTER_DIR)/floorplan.key: $(CLUSTER_DIR)/1_synth.v $(ROUTER_VIEWS) flow/cluster/floorplan.tcl \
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
	@$(KIT_ENV) MACRO_LEFS="$(ROUTER_DIR)/zrtr_router.lef" PICTURE_DEF=$(CLUSTER_DIR)/3_place.def \
	  PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(CLUSTER_DIR)/logs/picture.log 2>&1

check-cluster: $(CLUSTER_DIR)/3_place.odb
	@python3 flow/scripts/check_floorplan.py --level cluster --def $(CLUSTER_DIR)/3_place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(ROUTER_DIR)/zrtr_router.lef --settings flow/cluster/settings.tcl

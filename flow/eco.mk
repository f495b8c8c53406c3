# Functional ECO of the routed router: the patched RTL is synthesized with
# the frozen settings, and its changed registers are brought into the
# routed database of build/router. The frozen stages stay as they are.

ECO_DIR ?= build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_ROUTER_DIR := $(ECO_DIR)/router
ECO_PATCHES := eco/router_rtl.patch

ECO_COMMON_RTL := $(addprefix $(ECO_SOURCE_DIR)/,$(COMMON_RTL))
ECO_ROUTER_RTL := $(addprefix $(ECO_SOURCE_DIR)/,$(ROUTER_RTL))

.PHONY: eco-rtl eco-tests synth-eco-router eco-router final-eco-router views-eco-router sdc-eco-router eco

eco: final-eco-router views-eco-router sdc-eco-router

# Patched RTL: a copy of rtl/ with every ECO patch applied, and the build
# stops where one does not apply
eco-rtl: $(ECO_SOURCE_DIR)/patched

$(ECO_DIR)/rtl.key: $(COMMON_RTL) $(ROUTER_RTL) $(CLUSTER_RTL) $(ECO_PATCHES) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^)
$(ECO_SOURCE_DIR)/patched: $(ECO_DIR)/rtl.key
	@echo "Patched RTL of the ECO"
	@rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	@cp -r rtl $(ECO_SOURCE_DIR)/rtl
	@for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "$$patch is empty"; exit 1; }; \
	  patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE_DIR) < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cat $(ECO_PATCHES) | sha256sum > $@

# Patched bench and reference model, apart from the RTL so that a change of
# the test patch does not redo the layout
ECO_TEST_PATCH := eco/bench.patch
TEST_SOURCES := $(shell git ls-files tb model 2>/dev/null)

eco-tests: $(ECO_SOURCE_DIR)/tests_patched

$(ECO_DIR)/tests.key: $(TEST_SOURCES) $(ECO_TEST_PATCH) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^)
$(ECO_SOURCE_DIR)/tests_patched: $(ECO_DIR)/tests.key $(ECO_SOURCE_DIR)/patched
	@echo "Patched bench and model of the ECO"
	@rm -rf $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/model
	@cp -r tb model $(ECO_SOURCE_DIR)/
	@test -s $(ECO_TEST_PATCH) || { echo "$(ECO_TEST_PATCH) is empty"; exit 1; }
	@patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE_DIR) < $(ECO_TEST_PATCH) \
	  || { echo "$(ECO_TEST_PATCH) does not apply"; exit 1; }
	@sha256sum $(ECO_TEST_PATCH) > $@

# Design files of the patched copy, for its sign-off
$(ECO_DIR)/designs/%.json: designs/%.json flow/scripts/eco_design.py $(ECO_SOURCE_DIR)/tests_patched
	@python3 flow/scripts/eco_design.py --design $< --source $(ECO_SOURCE_DIR) --out $@

# Synthesis of the patched router with the frozen script, libraries and constraints
synth-eco-router: $(ECO_ROUTER_DIR)/1_synth.v

$(ECO_ROUTER_DIR)/synth.key: $(ECO_SOURCE_DIR)/patched $(SDC_FILES) tools/synth.tcl FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ECO_COMMON_RTL) $(ECO_ROUTER_RTL) $(SLOW_CELL_LIBS) $(SRAM_LIB) $(DONT_USE) $(ROUTER_SDC)
$(ECO_ROUTER_DIR)/1_synth.v: $(ECO_ROUTER_DIR)/synth.key
	@mkdir -p $(ECO_ROUTER_DIR)/logs
	@echo "Synthesis of the patched zrtr_router"
	@$(SYNTH_ENV) SYNTH_TOP=zrtr_router SYNTH_OUT_DIR=$(ECO_ROUTER_DIR) SYNTH_BLACKBOXES="" \
	  SYNTH_SOURCES="$(ECO_COMMON_RTL) $(ECO_ROUTER_RTL)" SYNTH_SDC=$(ROUTER_SDC) \
	  SYNTH_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIB)" \
	  $(SYNTH_RUN) > $(ECO_ROUTER_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_ROUTER_DIR)/logs/1_synth.log; exit 1)
	@grep -h "cells" $(ECO_ROUTER_DIR)/synth_results.txt | head -3

# Registers whose next state the patch changes, by their names before '$'
ECO_ROUTER_REGISTERS := u_config.first_tag_q[*] u_config.first_input_q[*] \
  $(foreach bit,8 9 10 11 12 13 14 15,u_config.read_data_q[$(bit)])

$(ECO_ROUTER_DIR)/eco_cone.tcl: $(ECO_ROUTER_DIR)/1_synth.v $(ROUTER_DIR)/6_final.v flow/scripts/eco_cone.py
	@echo "Cones of the changed registers"
	@python3 flow/scripts/eco_cone.py --netlist $< --start-netlist $(ROUTER_DIR)/6_final.v \
	  --liberty $(SLOW_CELL_LIBS) $(SRAM_LIB) --macros fakeregfile_128x64 \
	  --registers $(foreach register,$(ECO_ROUTER_REGISTERS),'$(register)') \
	  --tcl $@ --report $(ECO_ROUTER_DIR)/eco_cone.txt

# ECO stage on the frozen routed database: cones in, dead gates out, scan,
# placement with the start cells locked, repair, incremental route
ECO_ROUTER_ENV = $(KIT_ENV) DESIGN=zrtr_router BUILD_DIR=$(ECO_ROUTER_DIR) SDC_FILE=$(ROUTER_SDC) \
  MACRO_LEFS="$(SRAM_LEF)" SLOW_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIB)" FAST_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIB)" \
  FLOW_HOOKS=$(FLOW_HOOKS)

eco-router: $(ECO_ROUTER_DIR)/5_route.odb
final-eco-router: $(ECO_ROUTER_DIR)/6_final.def $(ECO_ROUTER_DIR)/6_final.gds

$(ECO_ROUTER_DIR)/eco.key: $(ROUTER_DIR)/6_final.odb $(ECO_ROUTER_DIR)/eco_cone.tcl flow/router/eco.tcl \
  $(call hook,eco_route) $(call hook,eco_repair) $(call hook,route_options) $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS)
$(ECO_ROUTER_DIR)/5_route.odb: $(ECO_ROUTER_DIR)/eco.key
	@echo "ECO of zrtr_router"
	@$(call timed_run,$(ECO_ROUTER_DIR),5_eco,$(ECO_ROUTER_ENV) ECO_START_DIR=$(ROUTER_DIR) \
	  ECO_CONE=$(ECO_ROUTER_DIR)/eco_cone.tcl $(PNR_RUN) flow/router/eco.tcl)
	@grep -h "^Cells added\|^Nets with new pins" $(ECO_ROUTER_DIR)/eco_changes.txt
$(ECO_ROUTER_DIR)/5_route.def: $(ECO_ROUTER_DIR)/5_route.odb

# Fill, supplies and final reports as in the frozen flow
$(ECO_ROUTER_DIR)/final.key: $(ECO_ROUTER_DIR)/5_route.odb flow/common/final.tcl $(call hook,extract) $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(FAST_CELL_LIBS)
$(ECO_ROUTER_DIR)/6_final.def: $(ECO_ROUTER_DIR)/final.key
	@echo "Fill and final reports of the zrtr_router ECO"
	@$(call timed_run,$(ECO_ROUTER_DIR),6_final,$(ECO_ROUTER_ENV) LEVEL=router $(PNR_RUN) flow/common/final.tcl)
	@head -2 $(ECO_ROUTER_DIR)/final_timing.txt
$(ECO_ROUTER_DIR)/6_final.odb $(ECO_ROUTER_DIR)/6_final.v $(ECO_ROUTER_DIR)/6_final.spef: $(ECO_ROUTER_DIR)/6_final.def

$(ECO_ROUTER_DIR)/6_final.gds: $(ECO_ROUTER_DIR)/6_final.def flow/scripts/def_to_gds.py
	@echo "GDS of the zrtr_router ECO"
	@$(PYTHON) flow/scripts/def_to_gds.py --def $< --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) \
	  --layer-map $(LAYER_MAP) --allow-empty 'fakeregfile_.*' > $(ECO_ROUTER_DIR)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(ECO_ROUTER_DIR)/logs/6_gds.log; exit 1)

# Views at SS, TT and FF, one session a corner. The abstract must be the
# committed one, since pins and outline are held.
ECO_VIEW_RUN = $(ECO_ROUTER_ENV) VIEW_DIR=$(ECO_ROUTER_DIR) $(PNR_RUN) flow/common/views.tcl
views-eco-router: $(ECO_ROUTER_DIR)/zrtr_router.lef

$(ECO_ROUTER_DIR)/views.key: $(ECO_ROUTER_DIR)/6_final.odb flow/common/views.tcl $(call hook,extract) $(ROUTER_LATE_INPUTS) FORCE
	@$(KEY) $@ $(filter-out FORCE,$^) $(ROUTER_SDC) $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
$(ECO_ROUTER_DIR)/zrtr_router.lef: $(ECO_ROUTER_DIR)/views.key flow/router/zrtr_router.lef
	@echo "Views of the zrtr_router ECO"
	@$(call timed_run,$(ECO_ROUTER_DIR),7_views_ss,VIEW_CORNER=ss CORNER_LIBS="$(SLOW_CELL_LIBS) $(SRAM_LIB)" $(ECO_VIEW_RUN))
	@$(call timed_run,$(ECO_ROUTER_DIR),7_views_tt,VIEW_CORNER=tt CORNER_LIBS="$(TYPICAL_CELL_LIBS) $(SRAM_LIB)" $(ECO_VIEW_RUN))
	@$(call timed_run,$(ECO_ROUTER_DIR),7_views_ff,VIEW_CORNER=ff CORNER_LIBS="$(FAST_CELL_LIBS) $(SRAM_LIB)" $(ECO_VIEW_RUN))
	@cmp -s $@ flow/router/zrtr_router.lef || { echo "$@ differs from flow/router/zrtr_router.lef"; exit 1; }
$(foreach corner,ss tt ff,$(ECO_ROUTER_DIR)/zrtr_router_$(corner).lib $(ECO_ROUTER_DIR)/zrtr_router_$(corner).spef) \
  $(ECO_ROUTER_DIR)/zrtr_router.v: $(ECO_ROUTER_DIR)/zrtr_router.lef

# Constraints of each mode, written against the ECO's routed block in a
# session with the slow libraries alone, as the frozen hand-off's are, so
# that the driving cells name no library of one corner
sdc-eco-router: $(ECO_ROUTER_DIR)/zrtr_router_func.sdc $(ECO_ROUTER_DIR)/zrtr_router_shift.sdc

$(ECO_ROUTER_DIR)/zrtr_router_%.sdc: flow/sdc/router_%.sdc $(ECO_ROUTER_DIR)/6_final.def flow/common/handoff_sdc.tcl $(SDC_FILES)
	@echo "Constraints of the zrtr_router ECO, $* mode"
	@$(ROUTER_LAYOUT_ENV) BUILD_DIR=$(ECO_ROUTER_DIR) SDC_FILE=$< HANDOFF_SDC=$@ $(PNR_RUN) flow/common/handoff_sdc.tcl \
	  > $(ECO_ROUTER_DIR)/logs/7_sdc_$*.log 2>&1 || (tail -20 $(ECO_ROUTER_DIR)/logs/7_sdc_$*.log; exit 1)

# Clock arrival at the port registers before and after the ECO, at SS and FF
# from the extracted views, since the ECO routes the clock leaf of its flops
# again. The tolerance is 2 ps.
ECO_CLOCK_TOLERANCE_PS := 2
ECO_ARRIVAL_ENV = $(KIT_ENV) DESIGN=zrtr_router SDC_FILE=$(ROUTER_SDC) MACRO_LEFS="$(SRAM_LEF)"
corner_cell_libs = $(if $(filter ss,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(SRAM_LIB)

# Arguments: database, SPEF, table, corner
clock_arrival = $(ECO_ARRIVAL_ENV) CORNER_LIBS="$(call corner_cell_libs,$(4))" ARRIVAL_ODB=$(1) ARRIVAL_SPEF=$(2) \
  ARRIVAL_TABLE=$(3) $(PNR_RUN) flow/common/clock_arrival.tcl > $(3:.tsv=.log) 2>&1 || (tail -20 $(3:.tsv=.log); exit 1)

.PHONY: eco-clock-router
eco-clock-router: $(ECO_ROUTER_DIR)/zrtr_router.lef $(ROUTER_VIEW_DIR)/zrtr_router.lef flow/common/clock_arrival.tcl
	@mkdir -p $(ECO_ROUTER_DIR)/clock
	@$(foreach corner,ss ff,\
	  $(call clock_arrival,$(ROUTER_DIR)/6_final.odb,$(ROUTER_VIEW_DIR)/zrtr_router_$(corner).spef,$(ECO_ROUTER_DIR)/clock/start_$(corner).tsv,$(corner)) && \
	  $(call clock_arrival,$(ECO_ROUTER_DIR)/6_final.odb,$(ECO_ROUTER_DIR)/zrtr_router_$(corner).spef,$(ECO_ROUTER_DIR)/clock/eco_$(corner).tsv,$(corner)) && ) true
	@python3 flow/scripts/clock_arrival_change.py --tolerance-ps $(ECO_CLOCK_TOLERANCE_PS) \
	  $(foreach corner,ss ff,--corner $(corner) $(ECO_ROUTER_DIR)/clock/start_$(corner).tsv $(ECO_ROUTER_DIR)/clock/eco_$(corner).tsv) \
	  > $(ECO_ROUTER_DIR)/clock/arrival_change.txt; status=$$?; cat $(ECO_ROUTER_DIR)/clock/arrival_change.txt; exit $$status

# Picture of the ECO's router with its new cells in red
$(ECO_ROUTER_DIR)/eco.png: $(ECO_ROUTER_DIR)/6_final.def flow/scripts/eco_picture.py
	@$(PYTHON) flow/scripts/eco_picture.py --def $< --lef $(CELL_LEFS) $(SRAM_LEF) \
	  --cells 'eco_*' 'u_config.first_*' --out $@

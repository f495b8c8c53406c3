# Project checks beside sign-off, and their self-tests

CHECKS_DIR ?= build/checks
CHECKS_NETLISTS := $(CHECKS_DIR)/netlists
CHECKS_PYTHON ?= python3 -B
CHECKS_LIBERTY = $(SLOW_CELL_LIBS) $(SRAM_LIB)
CELL_LEF_FILES = $(TECH_LEF) $(CELL_LEFS)

ROUTER_UTILIZATION := 0.54
UTILIZATION_TOLERANCE := 0.03
MAX_CHANNEL_UM := 12.0
MAX_SLVT_SHARE := 0.25

# Inputs of the checks: by default the build of both levels. Other builds
# can name their own sources, netlists and DEF.
CHECK_RTL_DIR ?= rtl
CHECK_TB_DIR ?= tb
CHECK_ROUTER_ODB ?= $(ROUTER_DIR)/3_place.odb
CHECK_ROUTER_DEF ?= $(ROUTER_DIR)/3_place.def
CHECK_ROUTER_NETLIST ?= $(ROUTER_DIR)/6_final.v
CHECK_ROUTER_VIEWS ?= $(ROUTER_VIEW_DIR)
CHECK_ROUTER_EQUIV_ODB ?= $(ROUTER_DIR)/3_1_global.odb
CHECK_ROUTER_STAGES ?= $(ROUTER_DIR)/stages
check_rtl = $(patsubst rtl/%,$(CHECK_RTL_DIR)/%,$(patsubst tb/%,$(CHECK_TB_DIR)/%,$(1)))

# Scan flops in each chain of the stitched layouts, chains 0 and 1 of the
# router and 16 and 17 of the top
ROUTER_CHAIN_LENGTHS ?= 1377 1378
CLUSTER_CHAIN_LENGTHS ?= 356 75

include tools/equiv.mk

CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECKS := equiv-router equiv-cluster scan-shift xprop reset-state slvt-share utilization port-latency flat-timing latency \
  sram-duty match-extras
SELFTESTS := selftest-equiv selftest-scan-shift selftest-scan-length selftest-xprop selftest-reset-state selftest-slvt-share \
  selftest-utilization selftest-channels selftest-port-latency selftest-flat-timing \
  selftest-flat-timing-hold selftest-flat-timing-clock selftest-flat-timing-case selftest-flat-timing-derate \
  selftest-flat-timing-routers selftest-flat-timing-spef selftest-latency selftest-handoff selftest-clock-figures \
  selftest-sram-duty selftest-sram-duty-address selftest-pins selftest-pin-abutment selftest-match-extras

.PHONY: checks checks-selftest scan-shift scan-shift-router scan-shift-cluster xprop reset-state slvt-share \
  utilization port-latency flat-timing latency sram-duty match-extras $(SELFTESTS)

# Every check runs, and the last line counts them
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); echo "PASS $$check"; \
	  else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

checks-selftest:
	@passed=0; failed=0; \
	for test in $(SELFTESTS); do \
	  if $(CHECKS_MAKE) $$test; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$test"; fi; \
	done; \
	echo "checks-selftest: $$passed failed as expected, $$failed did not"; \
	test $$failed -eq 0

# Runs a check that must fail, and fail in the check itself rather than in
# its setup. Arguments: name, log, command, text of the check's failure.
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(3) > $(2) 2>&1; then tail -20 $(2); echo "$(1): passed a bad input"; exit 1; \
	elif grep -q "$(4)" $(2); then grep -h "FAIL\|XPROP\|Verdict\|exit" $(2) | head -8; \
	  echo "$(1): failed on its bad input, as it should"; \
	else tail -20 $(2); echo "$(1): did not run to a verdict"; exit 1; fi
endef

# Netlists of the placed layouts

define write_netlist
	@mkdir -p $(CHECKS_NETLISTS)
	@NETLIST_ODB=$(1) NETLIST_DROP_PORTS="" NETLIST_FILE=$(2) $(PNR_RUN) checks/write_netlist.tcl \
	  > $(2:.v=.log) 2>&1 || (tail -20 $(2:.v=.log); exit 1)
endef

$(CHECKS_NETLISTS)/router_place.v: $(CHECK_ROUTER_ODB) checks/write_netlist.tcl
	$(call write_netlist,$<,$@)

$(CHECKS_NETLISTS)/cluster_place.v: $(CLUSTER_DIR)/3_place.odb checks/write_netlist.tcl
	$(call write_netlist,$<,$@)

# Scan shift

ROUTER_SCAN = --top zrtr_router --chains 0 1 --lengths $(ROUTER_CHAIN_LENGTHS) --clocks clk \
  --sources $(call check_rtl,rtl/models/fakeregfile_128x64.sv)
CLUSTER_SCAN = --top zrtr_cluster --chains 16 17 --lengths $(CLUSTER_CHAIN_LENGTHS) --clocks clk apb_pclk \
  --stub $(CHECKS_NETLISTS)/router_place.v:zrtr_router
SCAN_SHIFT = SIM_RUN="$(SIM_RUN)" $(CHECKS_PYTHON) checks/scan_shift.py --liberty $(CHECKS_LIBERTY)

scan-shift: scan-shift-router scan-shift-cluster

scan-shift-router: $(CHECKS_NETLISTS)/router_place.v
	$(SCAN_SHIFT) $(ROUTER_SCAN) --netlist $< --work $(CHECKS_DIR)/scan_shift/router

scan-shift-cluster: $(CHECKS_NETLISTS)/cluster_place.v $(CHECKS_NETLISTS)/router_place.v
	$(SCAN_SHIFT) $(CLUSTER_SCAN) --netlist $< --work $(CHECKS_DIR)/scan_shift/cluster

selftest-scan-shift: $(CHECKS_NETLISTS)/router_place.v
	@mkdir -p $(CHECKS_DIR)/selftest
	@$(CHECKS_PYTHON) tests/cases/scan_break_link.py $< $(CHECKS_DIR)/selftest/router_cut_chain.v
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/scan_shift.log,\
	  $(SCAN_SHIFT) $(ROUTER_SCAN) --netlist $(CHECKS_DIR)/selftest/router_cut_chain.v \
	  --work $(CHECKS_DIR)/selftest/scan_shift,scan-shift FAIL)

# The router's chain 0 expected one flop longer than it is
selftest-scan-length: $(CHECKS_NETLISTS)/router_place.v
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/scan_length.log,\
	  $(SCAN_SHIFT) $(ROUTER_SCAN) --netlist $< --work $(CHECKS_DIR)/selftest/scan_length \
	  --lengths $(shell expr $(firstword $(ROUTER_CHAIN_LENGTHS)) + 1) $(word 2,$(ROUTER_CHAIN_LENGTHS)),expected [0-9]* flops)

# X after reset, on the cluster RTL

XPROP_SOURCES = $(call check_rtl,$(COMMON_RTL) $(ROUTER_RTL) $(CLUSTER_RTL) rtl/models/fakeregfile_128x64.sv)
XPROP_MODELS := $(sort $(wildcard tb/models/*.sv))
XPROP = SIM_RUN="$(SIM_RUN)" $(CHECKS_PYTHON) checks/xprop.py --timeout 300

xprop:
	$(XPROP) --work $(CHECKS_DIR)/xprop $(XPROP_SOURCES) $(XPROP_MODELS)

selftest-xprop:
	@rm -rf $(CHECKS_DIR)/selftest/xprop && mkdir -p $(CHECKS_DIR)/selftest/xprop
	@cp -r rtl $(CHECKS_DIR)/selftest/xprop/rtl
	@patch -s -d $(CHECKS_DIR)/selftest/xprop -p1 < tests/cases/xprop_unreset_valid.patch
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/xprop.log,\
	  $(XPROP) --work $(CHECKS_DIR)/selftest/xprop $(patsubst rtl/%,$(CHECKS_DIR)/selftest/xprop/rtl/%,$(XPROP_SOURCES)) \
	  $(XPROP_MODELS),xprop FAIL)

# Every register at its reset value after a reset in mid-traffic

YOSYS ?= yosys
RESET_STATE_SOURCES = $(XPROP_SOURCES) $(call check_rtl,tb/models/ICGx1_ASAP7_75t_R.sv)
RESET_STATE = SIM_RUN="$(SIM_RUN)" YOSYS="$(YOSYS)" $(CHECKS_PYTHON) checks/reset_state.py --timeout 600

reset-state:
	$(RESET_STATE) --work $(CHECKS_DIR)/reset_state $(RESET_STATE_SOURCES)

selftest-reset-state:
	@rm -rf $(CHECKS_DIR)/selftest/reset_state && mkdir -p $(CHECKS_DIR)/selftest/reset_state
	@cp -r rtl $(CHECKS_DIR)/selftest/reset_state/rtl
	@patch -s -d $(CHECKS_DIR)/selftest/reset_state -p1 < tests/cases/reset_state_unreset_error.patch
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/reset_state.log,\
	  $(RESET_STATE) --work $(CHECKS_DIR)/selftest/reset_state \
	  $(patsubst rtl/%,$(CHECKS_DIR)/selftest/reset_state/rtl/%,$(RESET_STATE_SOURCES)),NOT COVERED .*tag_drop_q)

# Threshold mix

slvt-share: $(CHECK_ROUTER_ODB) $(CLUSTER_DIR)/3_place.odb
	$(CHECKS_PYTHON) checks/slvt_share.py --limit $(MAX_SLVT_SHARE) $(CHECK_ROUTER_DEF) $(CLUSTER_DIR)/3_place.def

selftest-slvt-share:
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/slvt_share.log,\
	  $(CHECKS_PYTHON) checks/slvt_share.py --limit $(MAX_SLVT_SHARE) tests/cases/slvt_heavy.def,slvt-share FAIL)

# Utilization and channels

utilization: $(ROUTER_DIR)/2_floorplan.odb $(CLUSTER_DIR)/3_place.odb
	$(CHECKS_PYTHON) checks/utilization.py --def $(ROUTER_DIR)/2_floorplan.def \
	  --lef $(CELL_LEF_FILES) $(SRAM_LEF) --target $(ROUTER_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE)
	$(CHECKS_PYTHON) checks/utilization.py --def $(CLUSTER_DIR)/3_place.def \
	  --lef $(CELL_LEF_FILES) $(ROUTER_DIR)/zrtr_router.lef --channel-master zrtr_router --max-channel $(MAX_CHANNEL_UM)

selftest-utilization:
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/utilization.log,\
	  $(CHECKS_PYTHON) checks/utilization.py --def tests/cases/crowded_core.def --lef $(CELL_LEF_FILES) \
	  --target $(ROUTER_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE),utilization FAIL)

selftest-channels:
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/channels.log,\
	  $(CHECKS_PYTHON) checks/utilization.py --def tests/cases/channel_wide.def \
	  --lef $(CELL_LEF_FILES) tests/cases/router_block.lef --channel-master zrtr_router --max-channel $(MAX_CHANNEL_UM),utilization FAIL)

# Core port latency, through the flat placed netlists

PORT_LATENCY = $(CHECKS_PYTHON) checks/port_latency.py --liberty $(CHECKS_LIBERTY) --router $(CHECKS_NETLISTS)/router_place.v

port-latency: $(CHECKS_NETLISTS)/cluster_place.v $(CHECKS_NETLISTS)/router_place.v
	$(PORT_LATENCY) --cluster $(CHECKS_NETLISTS)/cluster_place.v

selftest-port-latency: $(CHECKS_NETLISTS)/cluster_place.v $(CHECKS_NETLISTS)/router_place.v
	@mkdir -p $(CHECKS_DIR)/selftest
	@$(CHECKS_PYTHON) tests/cases/port_latency_extra_flop.py $< $(CHECKS_DIR)/selftest/cluster_extra_flop.v
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/port_latency.log,\
	  $(PORT_LATENCY) --cluster $(CHECKS_DIR)/selftest/cluster_extra_flop.v,port-latency FAIL)

# Flat timing of the cluster with the routed routers, setup and hold at SS
# and at FF in both modes, each in a session of its own

FLAT_DIR := build/flat
FLAT_ROUTERS := $(foreach row,0 1,$(foreach col,0 1 2 3,u_router_r$(row)c$(col)))
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,ss ff,$(foreach check,setup hold,$(mode)_$(corner)_$(check))))
flat_libs = $(if $(filter ss,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS)) $(SRAM_LIB)

# Arguments: mode, corner, check, cluster SDC, router SDC directory, report
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_SDC=$(4) \
  FLAT_ROUTER_SDC=$(5)/router_$(1).sdc FLAT_ROUTER_CELLS=$(5)/router_cells.tcl \
  FLAT_REPORT=$(6) FLAT_GROUPS=$(6:.rpt=.groups) FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_ROUTER_NETLIST=$(CHECK_ROUTER_VIEWS)/zrtr_router.v FLAT_ROUTER_SPEF=$(or $(FLAT_ROUTER_SPEF),$(CHECK_ROUTER_VIEWS)/zrtr_router_$(2).spef) \
  FLAT_CLUSTER_NETLIST=$(CLUSTER_DIR)/6_final.v FLAT_CLUSTER_SPEF=$(CLUSTER_DIR)/6_final.spef \
  FLAT_ROUTERS="$(or $(FLAT_ROUTER_LIST),$(FLAT_ROUTERS))" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) \
  $(PNR_RUN) checks/flat_timing.tcl

# Arguments: session (mode_corner_check)
flat_words = $(subst _, ,$(1))
flat_mode = $(word 1,$(flat_words))
flat_session = $(call flat_timing,$(flat_mode),$(word 2,$(flat_words)),$(word 3,$(flat_words)),flow/sdc/cluster_$(flat_mode).sdc,flow/sdc,$(FLAT_DIR)/$(1).rpt)

# Every session runs, even after a failing one
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/run_times.txt
	@failed=0; \
	$(foreach session,$(FLAT_SESSIONS),start=$$(date +%s); \
	  $(call flat_session,$(session)) > $(FLAT_DIR)/$(session).log 2>&1 || failed=$$((failed + 1)); \
	  grep "^flat-timing $(call flat_words,$(session)): " $(FLAT_DIR)/$(session).log \
	    || { tail -5 $(FLAT_DIR)/$(session).log; echo "flat-timing $(call flat_words,$(session)): no verdict, FAIL"; }; \
	  echo "$(session) $$(( $$(date +%s) - start )) s" >> $(FLAT_DIR)/run_times.txt;) \
	if [ $$failed -eq 0 ]; then echo "flat-timing: $(words $(FLAT_SESSIONS)) sessions, PASS"; \
	else echo "flat-timing: $$failed of $(words $(FLAT_SESSIONS)) sessions failed, FAIL"; exit 1; fi

# Bad inputs, each in a folder of its own with a copy of the constraints
FLAT_SELFTEST := $(FLAT_DIR)/selftest
flat_selftest_setup = rm -rf $(FLAT_SELFTEST)/$(1) && mkdir -p $(FLAT_SELFTEST)/$(1) && cp -r flow/sdc $(FLAT_SELFTEST)/$(1)/sdc
flat_case = $(FLAT_SELFTEST)/$(1)
flat_selftest_session = $(call flat_timing,$(2),$(3),$(4),$(flat_case)/sdc/cluster_$(2).sdc,$(flat_case)/sdc,$(flat_case)/$(2)_$(3)_$(4).rpt)

# The core clock cut to 600 ps
selftest-flat-timing:
	@$(call flat_selftest_setup,short_period)
	@patch -s -d $(FLAT_SELFTEST)/short_period -p1 < tests/cases/flat_timing_short_period.patch
	$(call expect_failure,$@,$(FLAT_SELFTEST)/short_period.log,\
	  $(call flat_selftest_session,short_period,func,ss,setup),flat-timing func ss setup: .* FAIL)

# 100 ps of hold uncertainty in shift
selftest-flat-timing-hold:
	@$(call flat_selftest_setup,hold_uncertainty)
	@patch -s -d $(FLAT_SELFTEST)/hold_uncertainty -p1 < tests/cases/flat_timing_hold_uncertainty.patch
	$(call expect_failure,$@,$(FLAT_SELFTEST)/hold_uncertainty.log,\
	  $(call flat_selftest_session,hold_uncertainty,shift,ff,hold),flat-timing shift ff hold: .* FAIL)

# The router assumes a 5 ps clock edge, sharper than the top delivers
selftest-flat-timing-clock:
	@$(call flat_selftest_setup,sharp_clock)
	@patch -s -d $(FLAT_SELFTEST)/sharp_clock -p1 < tests/cases/flat_timing_sharp_clock.patch
	$(call expect_failure,$@,$(FLAT_SELFTEST)/sharp_clock.log,\
	  $(call flat_selftest_session,sharp_clock,func,ss,setup),clk slew .* over 5 ps)

# Scan enable left free in the cluster's func constraints
selftest-flat-timing-case:
	@$(call flat_selftest_setup,free_scan_en)
	@patch -s -d $(FLAT_SELFTEST)/free_scan_en -p1 < tests/cases/flat_timing_free_scan_en.patch
	$(call expect_failure,$@,$(FLAT_SELFTEST)/free_scan_en.log,\
	  $(call flat_selftest_session,free_scan_en,func,ff,hold),scan_en is X inside)

# The SRAM derates named by a library cell that does not exist
selftest-flat-timing-derate:
	@$(call flat_selftest_setup,wrong_sram)
	@patch -s -d $(FLAT_SELFTEST)/wrong_sram -p1 < tests/cases/flat_timing_wrong_sram.patch
	$(call expect_failure,$@,$(FLAT_SELFTEST)/wrong_sram.log,\
	  $(call flat_selftest_session,wrong_sram,func,ss,setup),router cell derates reach 0 SRAM views)

# One router copy left out of the list
selftest-flat-timing-routers: FLAT_ROUTER_LIST = $(filter-out u_router_r1c3,$(FLAT_ROUTERS))
selftest-flat-timing-routers:
	@$(call flat_selftest_setup,seven_routers)
	$(call expect_failure,$@,$(FLAT_SELFTEST)/seven_routers.log,\
	  $(call flat_selftest_session,seven_routers,func,ss,setup),router copies in the netlist)

# One net taken out of the router's SPEF
selftest-flat-timing-spef: FLAT_ROUTER_SPEF = $(FLAT_SELFTEST)/missing_net/zrtr_router_ss.spef
selftest-flat-timing-spef:
	@$(call flat_selftest_setup,missing_net)
	@$(CHECKS_PYTHON) tests/cases/flat_timing_drop_net.py $(ROUTER_VIEW_DIR)/zrtr_router_ss.spef $(FLAT_ROUTER_SPEF)
	$(call expect_failure,$@,$(FLAT_SELFTEST)/missing_net.log,\
	  $(call flat_selftest_session,missing_net,func,ss,setup),flat-timing func ss setup: .* [1-9][0-9]* unannotated nets.* FAIL)

# Fixed latencies on the RTL, on the routed cluster with the routers' RTL and
# on both routed netlists

LATENCY_DIR := $(CHECKS_DIR)/latency
LATENCY_RTL = $(call check_rtl,$(COMMON_RTL) $(ROUTER_RTL) $(CLUSTER_RTL) rtl/models/fakeregfile_128x64.sv \
  $(sort $(wildcard tb/models/*.sv)))
LATENCY = SIM_RUN="$(SIM_RUN)" $(CHECKS_PYTHON) checks/latency.py --timeout 600

latency: $(CHECK_ROUTER_NETLIST) $(CLUSTER_DIR)/6_final.v
	$(LATENCY) --work $(LATENCY_DIR) --rtl $(LATENCY_RTL) --cluster-rtl $(call check_rtl,$(CLUSTER_RTL)) \
	  --router-rtl $(call check_rtl,$(ROUTER_RTL)) \
	  --cluster-netlist $(CLUSTER_DIR)/6_final.v --router-netlist $(CHECK_ROUTER_NETLIST) \
	  --kit-models $(PLATFORM_DIR)/verilog/stdcell --netlist-options="$(SIM_NO_TIMING)"

# One more register stage on the core5 input, in the RTL
selftest-latency:
	@rm -rf $(LATENCY_DIR)/selftest && mkdir -p $(LATENCY_DIR)/selftest
	@cp -r rtl $(LATENCY_DIR)/selftest/rtl
	@patch -s -d $(LATENCY_DIR)/selftest -p1 < tests/cases/latency_core_stage/core_stage.patch
	$(call expect_failure,$@,$(LATENCY_DIR)/selftest/latency.log,\
	  $(LATENCY) --runs rtl --work $(LATENCY_DIR)/selftest/run \
	  --rtl $(patsubst rtl/%,$(LATENCY_DIR)/selftest/rtl/%,$(LATENCY_RTL)),input register. spread.*FAIL)

# Gated SRAM clocks against their enables, in the bench's workload run with
# the same plusargs as the bench's own run

SRAM_DUTY_DIR := $(CHECKS_DIR)/sram_duty
SRAM_DUTY_RUN = $(firstword $(filter test=workload test=workload$(comma)%,$(TB_RUNS)))
SRAM_DUTY_PLUSARGS = $(if $(SRAM_DUTY_RUN),+$(subst $(comma), +,$(SRAM_DUTY_RUN)) +period_ns=$(TB_PERIOD_NS))
SRAM_DUTY = SIM_RUN="$(SIM_RUN)" $(CHECKS_PYTHON) checks/sram_duty.py --timeout 300 --top $(TB_TOP) \
  --plusargs "$(SRAM_DUTY_PLUSARGS)" --incdir $(CHECK_TB_DIR)
SRAM_DUTY_SOURCES = $(call check_rtl,$(TB_SOURCES)) checks/sram_duty_monitor.sv

sram-duty:
	$(SRAM_DUTY) --work $(SRAM_DUTY_DIR) $(call check_rtl,$(TB_RTL)) $(SRAM_DUTY_SOURCES)

# The read clock gate held open
selftest-sram-duty:
	@rm -rf $(SRAM_DUTY_DIR)/selftest && mkdir -p $(SRAM_DUTY_DIR)/selftest
	@cp -r rtl $(SRAM_DUTY_DIR)/selftest/rtl
	@patch -s -d $(SRAM_DUTY_DIR)/selftest -p1 < tests/cases/sram_duty_free_read_clock.patch
	$(call expect_failure,$@,$(SRAM_DUTY_DIR)/selftest/sram_duty.log,\
	  $(SRAM_DUTY) --work $(SRAM_DUTY_DIR)/selftest/run \
	  $(patsubst rtl/%,$(SRAM_DUTY_DIR)/selftest/rtl/%,$(TB_RTL)) $(SRAM_DUTY_SOURCES),read clock edges against)

# The monitor's read address taken from the write address, so that every
# cycle with both ports enabled looks like a write and a read of one entry
selftest-sram-duty-address:
	$(call expect_failure,$@,$(SRAM_DUTY_DIR)/selftest_address/sram_duty.log,\
	  $(SRAM_DUTY) --define SRAM_DUTY_SAME_ADDRESS --work $(SRAM_DUTY_DIR)/selftest_address/run \
	  $(TB_RTL) $(SRAM_DUTY_SOURCES),cycles write and read one address)

# Extras that repeat the matched output, against the match unit as written.
# The read stages see only the match and its union with the extras. The
# proof starts with every flop at zero and rst_n free, so the states after a
# reset are covered as well.

YOSYS_ABC ?= yosys-abc
MATCH_EXTRAS = YOSYS="$(YOSYS)" YOSYS_ABC="$(YOSYS_ABC)" $(CHECKS_PYTHON) checks/match_extras.py --timeout 900 \
  --package $(call check_rtl,rtl/common/zrtr_pkg.sv) --match $(call check_rtl,rtl/router/zrtr_router_match.sv)

match-extras:
	$(MATCH_EXTRAS) --patch checks/match_extras_repeat_match.patch --work $(CHECKS_DIR)/match_extras

# Every requester of an output matched elsewhere takes it as an extra
selftest-match-extras:
	$(call expect_failure,$@,$(CHECKS_DIR)/selftest/match_extras.log,\
	  $(MATCH_EXTRAS) --patch tests/cases/match_extras_contended.patch \
	  --work $(CHECKS_DIR)/selftest/match_extras,match and reach not proved)

# Pin scripts: the cluster's clk moved by two tracks, and one west mesh pin
# off the height of the east pin that it meets
PIN_SELFTEST_DIR := $(CHECKS_DIR)/pins

selftest-pins: $(CLUSTER_DIR)/2_floorplan.odb
	@mkdir -p $(PIN_SELFTEST_DIR)
	@sed 's/^\(place_pin -pin_name {clk} -layer M4 -location {0.042\) 102.828}/\1 103.26}/' \
	  flow/cluster/pins.tcl > $(PIN_SELFTEST_DIR)/clk_moved.tcl
	@! cmp -s flow/cluster/pins.tcl $(PIN_SELFTEST_DIR)/clk_moved.tcl
	$(call expect_failure,$@,$(PIN_SELFTEST_DIR)/clk_moved.log,\
	  $(CHECKS_PYTHON) flow/scripts/pin_placement.py --def $(CLUSTER_DIR)/2_floorplan.def \
	  --check $(PIN_SELFTEST_DIR)/clk_moved.tcl,1 differ$(comma) FAIL)

selftest-pin-abutment:
	@mkdir -p $(PIN_SELFTEST_DIR)
	@sed 's/^\(place_pin -pin_name {mesh_w0_rx_credit_tag\[0\]} -layer M4 -location {0.042\) 166.476}/\1 166.908}/' \
	  flow/cluster/pins.tcl > $(PIN_SELFTEST_DIR)/west_moved.tcl
	@! cmp -s flow/cluster/pins.tcl $(PIN_SELFTEST_DIR)/west_moved.tcl
	$(call expect_failure,$@,$(PIN_SELFTEST_DIR)/west_moved.log,\
	  $(CHECKS_PYTHON) flow/scripts/pin_placement.py --abutment $(PIN_SELFTEST_DIR)/west_moved.tcl,1 faults$(comma) FAIL)

# uplink_dfe: ORFS synthesis, then our own stages through detailed placement, and the checks that CI runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
BUILD ?= $(CURDIR)/build/flow
RESULTS := $(BUILD)/results
STAMPS := $(BUILD)/stamps
# Every stage runs on the same thread count, since the placer and router repeat their results
# exactly only at a fixed count.
override THREADS := 8

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 is
# barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	FLOW_SDC=$(CURDIR)/flow/constraints/uplink_dfe.sdc
ORFS = $(ORFS_COMMAND) DESIGN_CONFIG=$(DESIGN_CONFIG)
MEASURE = mkdir -p $(BUILD)/logs && env time -f '%e s elapsed, %M kB peak' -o

.PHONY: all synth floorplan place cts route eco gds views place-report ci check-floorplan check-floorplan-bad check-floorplan-flipped check-floorplan-chain check-floorplan-clock signoff-early FORCE
all: place-report

# Stages rerun when the content of their inputs changes, not their dates: each stage's stamp holds
# the hashes of its inputs and is rewritten only when they differ. Paths are written relative to the
# checkout, so that a build folder still matches from a checkout at another path.
define refresh_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sed 's| $(CURDIR)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

synth: $(RESULTS)/1_synth.odb

$(STAMPS)/1_synth.sha: FORCE
	$(call refresh_stamp,$(VERILOG_FILES) design.json flow/config.mk flow/scripts/synth.tcl flow/scripts/synth_names.tcl)

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha
	@mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	$(MEASURE) $(BUILD)/logs/1_synth.time $(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

# our own stages: name, script, input stage, settings, further scripts
STAGE_COMMON = flow/scripts/stage.tcl flow/scripts/clusters.tcl flow/stages.mk flow/constraints/uplink_dfe.sdc

define stage
$(STAMPS)/$(1).sha: $(RESULTS)/$(3).odb FORCE
	$$(call refresh_stamp,$(RESULTS)/$(3).odb flow/scripts/$(2).tcl $(STAGE_COMMON) $(5))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sha
	$(MEASURE) $(BUILD)/logs/$(1).time $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(1) $(4)
endef

# From the clock tree on, each stage times SS and FF together.
TWO_CORNERS = STAGE_CORNERS="slow fast"

$(eval $(call stage,2_1_floorplan,floorplan,1_synth))
$(eval $(call stage,2_2_macros,macro_place,2_1_floorplan))
$(eval $(call stage,2_3_pins,pin_place,2_2_macros))
$(eval $(call stage,2_4_taps,tapcell,2_3_pins))
$(eval $(call stage,2_5_pdn,pdn,2_4_taps))
$(eval $(call stage,2_6_scan,scan_swap,2_5_pdn))
$(eval $(call stage,3_1_global_place,global_place,2_6_scan))
$(eval $(call stage,3_2_clone,clone_registers,3_1_global_place))
$(eval $(call stage,3_3_stitch,scan_stitch,3_2_clone))
$(eval $(call stage,3_4_repair,repair,3_3_stitch))
$(eval $(call stage,3_5_detail_place,detail_place,3_4_repair))
$(eval $(call stage,4_1_cts,cts,3_5_detail_place,$(TWO_CORNERS),flow/scripts/scan_restitch.tcl))
$(RESULTS)/4_1_cts.chains: $(RESULTS)/4_1_cts.odb
$(eval $(call stage,5_1_global_route,global_route,4_1_cts,$(TWO_CORNERS)))
$(eval $(call stage,5_2_detail_route,detail_route,5_1_global_route,$(TWO_CORNERS)))
# The ECO repairs slew, port skew and hold on the routed database against extracted parasitics by
# threshold-flavour swaps, and fill, GDS and the views read its database.
$(eval $(call stage,5_3_eco,eco,5_2_detail_route,$(TWO_CORNERS),flow/scripts/cts.tcl flow/scripts/eco_extract.tcl))
$(eval $(call stage,5_4_fill,fill,5_3_eco,$(TWO_CORNERS)))

floorplan: $(RESULTS)/2_6_scan.odb
place: $(RESULTS)/3_5_detail_place.odb
cts: $(RESULTS)/4_1_cts.odb
route: $(RESULTS)/5_2_detail_route.odb
eco: $(RESULTS)/5_3_eco.odb

# GDS, streamed by the flow's KLayout step from the final DEF that the fill stage writes
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_4_fill.odb
	$(MEASURE) $(BUILD)/logs/6_gds.time $(ORFS) do-gds

# hand-off views: GDS, LEF, Liberty at SS and FF, two netlists, SPEF, scan chains and a stand-alone
# SDC of each mode, then their checks. VIEWS_RUN names the run in the SDCs. For a final database
# made elsewhere, make -o $(RESULTS)/6_final.gds views keeps make from rebuilding the stages.
VIEWS = $(RESULTS)/views
VIEWS_RUN ?= $(shell git rev-parse --short HEAD)
VIEWS_SCRIPT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl
views: $(RESULTS)/6_final.gds
	$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=6_views_slow VIEW_STEP=slow
	$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=6_views_fast VIEW_STEP=fast
	for corner in slow fast; do for mode in func shift; do \
		$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=6_views_arrival_$${corner}_$$mode VIEW_STEP=arrival \
			VIEW_CORNER=$$corner VIEW_MODE=$$mode; \
	done; done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=6_views_sdc VIEWS_RUN=$(VIEWS_RUN)
	cp $(RESULTS)/6_final.gds $(VIEWS)/uplink_dfe.gds
	cp $(RESULTS)/4_1_cts.chains $(VIEWS)/uplink_dfe.chains
	$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=6_views_check VIEW_STEP=check

# The view checks on bad copies of the views: each bad input must bring its own FAIL line.
.PHONY: views-bad
views-bad:
	@mkdir -p $(BUILD)/tests
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/views_pin_on_m5.tcl RUN_LOG_NAME_STEM=views_pin_on_m5 \
		GOOD_LEF=$(VIEWS)/uplink_dfe.lef BAD_LEF=$(BUILD)/tests/views_pin_on_m5.lef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/views_no_setup.tcl RUN_LOG_NAME_STEM=views_no_setup \
		GOOD_LIB=$(VIEWS)/uplink_dfe_ss.lib BAD_LIB=$(BUILD)/tests/views_no_setup.lib
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/views_supply_as_input.tcl RUN_LOG_NAME_STEM=views_supply_as_input \
		GOOD_LIB=$(VIEWS)/uplink_dfe_ss.lib BAD_LIB=$(BUILD)/tests/views_supply_as_input.lib
	$(PYTHON_EXE) tests/cases/views_tall_outline.py $(BUILD)/tests/views_tall_outline.gds
	! $(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_bad VIEW_STEP=check VIEW_GDS=$(BUILD)/tests/views_tall_outline.gds \
		VIEW_LEF=$(BUILD)/tests/views_pin_on_m5.lef \
		VIEW_LIBS="$(BUILD)/tests/views_no_setup.lib $(BUILD)/tests/views_supply_as_input.lib" \
		VIEW_PG_NETLIST=$(CURDIR)/tests/cases/views_netlist_without_supplies.v \
		VIEW_SDCS="$(CURDIR)/tests/cases/views_unmatched_port.sdc $(CURDIR)/tests/cases/views_sourced_helper.sdc"
	grep -q '^FAIL  GDS outline' $(BUILD)/logs/views_bad.log
	grep -q '^FAIL  LEF signal pins' $(BUILD)/logs/views_bad.log
	grep -q '^FAIL  views_no_setup.lib ports' $(BUILD)/logs/views_bad.log
	grep -q '^FAIL  views_supply_as_input.lib supply pins' $(BUILD)/logs/views_bad.log
	grep -q '^FAIL  netlist views_netlist_without_supplies.v' $(BUILD)/logs/views_bad.log
	grep -q '^FAIL  SDC views_unmatched_port.sdc read' $(BUILD)/logs/views_bad.log
	grep -q '^FAIL  SDC views_sourced_helper.sdc alone' $(BUILD)/logs/views_bad.log

# figures of the integration notes' clock, port and scan tables from the views of a run, one corner
# per session: with both corners loaded the fast figures take the slow delays. The timer gives the
# same figures on any thread count, so the report takes two.
VIEWS_REPORT_CORNER ?= slow
VIEWS_REPORT_RESULTS ?= $(RESULTS)
VIEWS_REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_views.tcl NUM_CORES=2
.PHONY: views-report views-report-bad
views-report:
	$(VIEWS_REPORT) RUN_LOG_NAME_STEM=views_report_$(VIEWS_REPORT_CORNER) \
		VIEWS_REPORT_CORNER=$(VIEWS_REPORT_CORNER) VIEWS_REPORT_RESULTS=$(abspath $(VIEWS_REPORT_RESULTS))

# The report on bad copies of the views at SS: one without the Liberty model, one whose model lacks
# frm_ready, so that the framer's input group matches no port, and one whose ideal-edge file has no
# figure for clk. Each must fail before the timing.
VIEWS_REPORT_BAD = $(BUILD)/tests/views_report
views-report-bad:
	rm -rf $(VIEWS_REPORT_BAD)
	for case in no_lib no_port no_ideal; do \
		mkdir -p $(VIEWS_REPORT_BAD)/$$case/views; \
		ln -s $(abspath $(VIEWS_REPORT_RESULTS))/views/* $(VIEWS_REPORT_BAD)/$$case/views/; \
		ln -s $(abspath $(VIEWS_REPORT_RESULTS))/6_views_arrival_*.tcl $(VIEWS_REPORT_BAD)/$$case/; \
		ln -s $(abspath $(VIEWS_REPORT_RESULTS))/6_views_ideal_*.tcl $(VIEWS_REPORT_BAD)/$$case/; \
		rm $(VIEWS_REPORT_BAD)/$$case/views/uplink_dfe_ss.lib; \
	done
	sed 's/^clk [^ ]*/clk {}/' $(abspath $(VIEWS_REPORT_RESULTS))/6_views_ideal_slow.tcl \
		> $(VIEWS_REPORT_BAD)/no_ideal/6_views_ideal_slow.tcl.new
	mv -f $(VIEWS_REPORT_BAD)/no_ideal/6_views_ideal_slow.tcl.new $(VIEWS_REPORT_BAD)/no_ideal/6_views_ideal_slow.tcl
	cp $(abspath $(VIEWS_REPORT_RESULTS))/views/uplink_dfe_ss.lib $(VIEWS_REPORT_BAD)/no_ideal/views/
	sed '/^    pin("frm_ready")/,/^    }$$/d' $(abspath $(VIEWS_REPORT_RESULTS))/views/uplink_dfe_ss.lib \
		> $(VIEWS_REPORT_BAD)/no_port/views/uplink_dfe_ss.lib
	! $(VIEWS_REPORT) RUN_LOG_NAME_STEM=views_report_no_lib VIEWS_REPORT_CORNER=slow \
		VIEWS_REPORT_RESULTS=$(VIEWS_REPORT_BAD)/no_lib
	grep -q '^FAIL  view uplink_dfe_ss.lib' $(BUILD)/logs/views_report_no_lib.log
	! $(VIEWS_REPORT) RUN_LOG_NAME_STEM=views_report_no_port VIEWS_REPORT_CORNER=slow \
		VIEWS_REPORT_RESULTS=$(VIEWS_REPORT_BAD)/no_port
	grep -q '^FAIL  port group input framer' $(BUILD)/logs/views_report_no_port.log
	! $(VIEWS_REPORT) RUN_LOG_NAME_STEM=views_report_no_ideal VIEWS_REPORT_CORNER=slow \
		VIEWS_REPORT_RESULTS=$(VIEWS_REPORT_BAD)/no_ideal
	grep -q '^FAIL  ideal mean' $(BUILD)/logs/views_report_no_ideal.log

# timing at placement
$(STAMPS)/3_report.sha: $(RESULTS)/3_5_detail_place.odb FORCE
	$(call refresh_stamp,$(RESULTS)/3_5_detail_place.odb flow/scripts/report_place.tcl $(STAGE_COMMON))

$(BUILD)/reports/3_place_timing.rpt: $(STAMPS)/3_report.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

place-report: $(BUILD)/reports/3_place_timing.rpt

# checks
# CI stops the flow after global placement and the scan stitching; a full run checks the detailed
# placement.
CHECK_STAGE ?= 3_5_detail_place
CHECK_DB = $(RESULTS)/$(CHECK_STAGE).odb
CHECK_FLOORPLAN = $(ORFS_COMMAND) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

check-floorplan: $(CHECK_DB)
	$(CHECK_FLOORPLAN) DESIGN_CONFIG=$(DESIGN_CONFIG) CHECK_DB=$(CHECK_DB) RUN_LOG_NAME_STEM=check_floorplan

# Both must fail, and for the reason that the case was written for.
check-floorplan-bad: $(CHECK_DB)
	! $(CHECK_FLOORPLAN) DESIGN_CONFIG=$(CURDIR)/tests/cases/floorplan_wrong_utilization.mk CHECK_DB=$(CHECK_DB) \
		RUN_LOG_NAME_STEM=check_floorplan_wrong_utilization
	grep -q '^FAIL  utilization setting' $(BUILD)/logs/check_floorplan_wrong_utilization.log

check-floorplan-flipped: $(CHECK_DB)
	@mkdir -p $(BUILD)/tests
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/flip_sram.tcl RUN_LOG_NAME_STEM=flip_sram \
		CHECK_DB=$(CHECK_DB) FLIPPED_DB=$(BUILD)/tests/flipped_sram.odb
	! $(CHECK_FLOORPLAN) DESIGN_CONFIG=$(DESIGN_CONFIG) CHECK_DB=$(BUILD)/tests/flipped_sram.odb \
		RUN_LOG_NAME_STEM=check_floorplan_flipped_sram
	grep -q '^FAIL  SRAM orientation' $(BUILD)/logs/check_floorplan_flipped_sram.log

check-floorplan-chain: $(CHECK_DB)
	@mkdir -p $(BUILD)/tests
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/break_scan_chain.tcl RUN_LOG_NAME_STEM=break_scan_chain \
		CHECK_DB=$(CHECK_DB) BROKEN_DB=$(BUILD)/tests/broken_chain.odb
	! $(CHECK_FLOORPLAN) DESIGN_CONFIG=$(DESIGN_CONFIG) CHECK_DB=$(BUILD)/tests/broken_chain.odb \
		RUN_LOG_NAME_STEM=check_floorplan_broken_chain
	grep -q '^FAIL  scan chains' $(BUILD)/logs/check_floorplan_broken_chain.log

check-floorplan-clock: $(CHECK_DB)
	@mkdir -p $(BUILD)/tests
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/move_clock_pin.tcl RUN_LOG_NAME_STEM=move_clock_pin \
		CHECK_DB=$(CHECK_DB) MOVED_DB=$(BUILD)/tests/moved_clock_pin.odb
	! $(CHECK_FLOORPLAN) DESIGN_CONFIG=$(DESIGN_CONFIG) CHECK_DB=$(BUILD)/tests/moved_clock_pin.odb \
		RUN_LOG_NAME_STEM=check_floorplan_moved_clock_pin
	grep -q '^FAIL  clock entry' $(BUILD)/logs/check_floorplan_moved_clock_pin.log

signoff-early: $(CHECK_DB)
	signoff run signoff/uplink_dfe.toml --early $(CHECK_DB) --out $(BUILD)/signoff-early

# scan shift simulation, on the netlist of the placed database unless SCAN_NETLIST names another
SCAN_NETLIST ?= $(RESULTS)/3_5_detail_place.v
SCAN_CHAINS ?= $(RESULTS)/3_3_stitch.chains

.PHONY: scan-shift scan-shift-broken
$(RESULTS)/3_5_detail_place.v: $(RESULTS)/3_5_detail_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_5_netlist \
		NETLIST_DB=$< NETLIST=$@

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_shift

# The case bypasses one flop of chain 5, so that chain alone must fail.
scan-shift-broken: $(RESULTS)/3_5_detail_place.odb
	@mkdir -p $(BUILD)/tests
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_skip_flop.tcl RUN_LOG_NAME_STEM=scan_skip_flop \
		SCAN_DB=$< SCAN_CHAINS=$(SCAN_CHAINS) BROKEN_NETLIST=$(BUILD)/tests/scan_skip_flop.v
	! scripts/scan_shift_sim.sh $(BUILD)/tests/scan_skip_flop.v $(SCAN_CHAINS) $(BUILD)/tests/scan_skip_flop
	grep -q '^chain  5 .* FAIL$$' $(BUILD)/tests/scan_skip_flop/scan_shift.log
	test $$(grep -c ' FAIL$$' $(BUILD)/tests/scan_skip_flop/scan_shift.log) -eq 1

# The restitch must refuse a clock tree with logic in it; the case drives one leaf net from a gate.
.PHONY: scan-restitch-bad
scan-restitch-bad: $(RESULTS)/4_1_cts.odb
	@mkdir -p $(BUILD)/tests
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_clock_from_logic.tcl RUN_LOG_NAME_STEM=scan_clock_from_logic \
		SCAN_DB=$< RESULTS_DIR=$(BUILD)/tests
	grep -q 'is driven by' $(BUILD)/logs/scan_clock_from_logic.log

# CI: the testbench with its coverage and mutants beside the flow through global placement and its checks
SIGNOFF_BENCH = $(CURDIR)/build/signoff-bench

.PHONY: bench ci-flow
bench:
	signoff run signoff/uplink_dfe.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BENCH)

ci-flow:
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-flipped check-floorplan-chain check-floorplan-clock signoff-early \
		CHECK_STAGE=3_3_stitch
	$(MAKE) own-unloaded OWN_DB=$(RESULTS)/1_synth.odb

ci:
	$(MAKE) -j2 bench ci-flow

# protocol models, outside CI
.PHONY: model
model:
	scripts/run_models.sh

# our own sign-off checks, for the figures of the specification that signoff does not measure
# Each script takes its database from a variable, so a full run points them at the routed one.
OWN_DB ?= $(CHECK_DB)
OWN_FLOORPLAN_DB ?= $(RESULTS)/2_6_scan.odb
OWN_SPEF ?=
OWN_BUILD = $(BUILD)/own
OWN_RUN = $(ORFS) run OWN_DB=$(OWN_DB) OWN_FLOORPLAN_DB=$(OWN_FLOORPLAN_DB) OWN_SPEF=$(OWN_SPEF)
OWN_CHECKS = own-four-state own-stage-balance own-fanout own-slvt own-utilization own-unloaded

.PHONY: own-checks own-checks-bad $(OWN_CHECKS)

# Every check runs, and the target fails afterwards if any of them did.
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	if [ $$failed -gt 0 ]; then echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; exit 1; fi

own-stage-balance: $(OWN_DB)
	$(OWN_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_stage_balance.tcl RUN_LOG_NAME_STEM=own_stage_balance

own-fanout: $(OWN_DB)
	$(OWN_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_fanout.tcl RUN_LOG_NAME_STEM=own_fanout

own-slvt: $(OWN_DB)
	$(OWN_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_slvt.tcl RUN_LOG_NAME_STEM=own_slvt

# clock tree figures for the run records, at one corner
REPORT_CORNER ?= slow
clock-tree-report: $(OWN_DB)
	$(OWN_RUN) RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$(REPORT_CORNER) \
		REPORT_CORNER=$(REPORT_CORNER)

own-unloaded: $(OWN_DB)
	$(OWN_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_unloaded.tcl RUN_LOG_NAME_STEM=own_unloaded

own-utilization: $(OWN_FLOORPLAN_DB)
	$(OWN_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_utilization.tcl RUN_LOG_NAME_STEM=own_utilization

# four-state run in Icarus
# The kit's SRAM model has a specify block that Icarus cannot parse, and it ORs the write data
# into the old word, which leaves every written word unknown when the array starts unknown. The
# run uses a copy without the specify block and with a plain write. The kit has behavioural
# models for its RVT cells only, so the LVT clock gate is mapped onto the RVT one.
FOUR_STATE_DESIGN ?= $(VERILOG_FILES)
FOUR_STATE_RUN ?= own_four_state
FOUR_STATE_MODELS = $(OWN_BUILD)/fakeram_256x128.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v scripts/four_state_icg.v

own-four-state:
	@mkdir -p $(OWN_BUILD) $(BUILD)/logs
	sed -e '/^ *specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v > $(OWN_BUILD)/fakeram_256x128.v
	iverilog -g2012 -gno-specify -s four_state_tb -o $(OWN_BUILD)/$(FOUR_STATE_RUN).vvp \
		$(FOUR_STATE_MODELS) $(FOUR_STATE_DESIGN) scripts/four_state_tb.sv > $(BUILD)/logs/$(FOUR_STATE_RUN).log 2>&1 \
		|| { grep -v 'sorry: ifnone\|sorry: constant selects' $(BUILD)/logs/$(FOUR_STATE_RUN).log | awk '!seen[$$0]++'; exit 1; }
	vvp -n $(OWN_BUILD)/$(FOUR_STATE_RUN).vvp 2>&1 | tee -a $(BUILD)/logs/$(FOUR_STATE_RUN).log

# bad inputs, each of which its check must reject with the message given
# A case script writes a bad copy of the database, and the check must fail on it.
define own_bad
	$(OWN_RUN) RUN_SCRIPT=$(CURDIR)/tests/cases/$(1).tcl RUN_LOG_NAME_STEM=own_case_$(1) BAD_DB=$(OWN_BUILD)/$(1).odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(2).tcl RUN_LOG_NAME_STEM=own_$(1) $(3)=$(OWN_BUILD)/$(1).odb
	grep -q '$(4)' $(BUILD)/logs/own_$(1).log
endef

own-checks-bad: $(OWN_DB) $(OWN_FLOORPLAN_DB)
	@mkdir -p $(OWN_BUILD)
	$(call own_bad,gain_stage_far,check_stage_balance,OWN_DB,^FAIL  stage spread .* from gain_ )
	$(call own_bad,dangling_inverter,check_unloaded,OWN_DB,^FAIL  unloaded outputs)
	$(call own_bad,clones_merged,check_fanout,OWN_DB,^FAIL  largest fanout)
	$(call own_bad,slvt_everywhere,check_slvt,OWN_DB,^FAIL  SLVT share)
	$(call own_bad,floorplan_tall_core,check_utilization,OWN_FLOORPLAN_DB,^FAIL  core aspect ratio)
	! $(MAKE) --no-print-directory own-four-state FOUR_STATE_RUN=own_four_state_gate_closed \
		FOUR_STATE_DESIGN="rtl/clock_gate.sv tests/cases/four_state_gate_closed.sv"
	grep -q '^FAIL  fft_out_valid' $(BUILD)/logs/own_four_state_gate_closed.log

# sign-off: the signoff command on the final database in both modes, with the views built beside it
# (it reads only the final database, its GDS and the synthesized netlist), then our own scripts on
# the routed database and its netlist. Every part runs, and the target fails afterwards if any did.
# RECORD=1 renews runs/signoff.csv from this run's figures.
SIGNOFF_OUT = $(CURDIR)/build/signoff
.PHONY: signoff
signoff: $(RESULTS)/6_final.gds
	@failed=""; \
	echo "views beside the signoff run, log in $(BUILD)/logs/views.log"; \
	$(MAKE) --no-print-directory views > $(BUILD)/logs/views.log 2>&1 & views=$$!; \
	signoff run signoff/uplink_dfe.toml --out $(SIGNOFF_OUT) $(if $(RECORD),--record) || failed="$$failed signoff"; \
	wait $$views || failed="$$failed views"; \
	$(MAKE) --no-print-directory own-checks OWN_DB=$(RESULTS)/6_final.odb OWN_SPEF=$(VIEWS)/uplink_dfe.spef \
		|| failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(RESULTS)/6_final.v SCAN_CHAINS=$(RESULTS)/4_1_cts.chains \
		|| failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory scan-restitch-bad || failed="$$failed scan-restitch-bad"; \
	$(MAKE) --no-print-directory views-bad || failed="$$failed views-bad"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

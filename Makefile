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
THREADS ?= 8

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 is
# barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	FLOW_SDC=$(CURDIR)/flow/constraints/uplink_dfe.sdc
ORFS = $(ORFS_COMMAND) DESIGN_CONFIG=$(DESIGN_CONFIG)
MEASURE = mkdir -p $(BUILD)/logs && env time -f '%e s elapsed, %M kB peak' -o

.PHONY: all synth floorplan place place-report ci check-floorplan check-floorplan-bad check-floorplan-flipped signoff-early FORCE
all: place-report

# Stages rerun when the content of their inputs changes, not their dates: each stage's stamp holds
# the hashes of its inputs and is rewritten only when they differ.
define refresh_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

synth: $(RESULTS)/1_synth.odb

$(STAMPS)/1_synth.sha: FORCE
	$(call refresh_stamp,$(VERILOG_FILES) design.json flow/config.mk flow/scripts/synth.tcl)

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha
	@mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	$(MEASURE) $(BUILD)/logs/1_synth.time $(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

# our own stages: name, script, input stage
STAGE_COMMON = flow/scripts/stage.tcl flow/scripts/clusters.tcl flow/stages.mk flow/constraints/uplink_dfe.sdc

define stage
$(STAMPS)/$(1).sha: $(RESULTS)/$(3).odb FORCE
	$$(call refresh_stamp,$(RESULTS)/$(3).odb flow/scripts/$(2).tcl $(STAGE_COMMON))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sha
	$(MEASURE) $(BUILD)/logs/$(1).time $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(1)
endef

$(eval $(call stage,2_1_floorplan,floorplan,1_synth))
$(eval $(call stage,2_2_macros,macro_place,2_1_floorplan))
$(eval $(call stage,2_3_pins,pin_place,2_2_macros))
$(eval $(call stage,2_4_taps,tapcell,2_3_pins))
$(eval $(call stage,2_5_pdn,pdn,2_4_taps))
$(eval $(call stage,2_6_scan,scan_swap,2_5_pdn))
$(eval $(call stage,3_1_global_place,global_place,2_6_scan))
$(eval $(call stage,3_2_clone,clone_registers,3_1_global_place))
$(eval $(call stage,3_3_repair,repair,3_2_clone))
$(eval $(call stage,3_4_detail_place,detail_place,3_3_repair))

floorplan: $(RESULTS)/2_6_scan.odb
place: $(RESULTS)/3_4_detail_place.odb

# timing at placement
$(STAMPS)/3_report.sha: $(RESULTS)/3_4_detail_place.odb FORCE
	$(call refresh_stamp,$(RESULTS)/3_4_detail_place.odb flow/scripts/report_place.tcl $(STAGE_COMMON))

$(BUILD)/reports/3_place_timing.rpt: $(STAMPS)/3_report.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

place-report: $(BUILD)/reports/3_place_timing.rpt

# checks
# CI stops the flow after global placement; a full run checks the detailed placement.
CHECK_STAGE ?= 3_4_detail_place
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

signoff-early: $(CHECK_DB)
	signoff run signoff/uplink_dfe.toml --early $(CHECK_DB) --out $(BUILD)/signoff-early

# CI: the testbench with its mutants beside the flow through global placement and its checks
SIGNOFF_BENCH = $(CURDIR)/build/signoff-bench

.PHONY: bench ci-flow
bench:
	signoff run signoff/uplink_dfe.toml --only lock,design,bench,mutants --out $(SIGNOFF_BENCH)

ci-flow:
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-flipped signoff-early CHECK_STAGE=3_1_global_place

ci:
	$(MAKE) -j2 bench ci-flow

# protocol models, outside CI
.PHONY: model
model:
	scripts/run_models.sh

# uplink_dfe in ORFS: synthesis only, the later stages are flow/scripts/*.tcl

export DESIGN_NAME = uplink_dfe
export DESIGN_NICKNAME = uplink_dfe
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/uplink_dfe.sdc
export SYNTH_HDL_FRONTEND = slang

# libraries: slow corner, LVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM: the kit has a typical view only, so it serves both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners of the stages from the clock tree on: SS for setup and hold, FF for hold
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_names.tcl
# Synthesis reads the ring node's address decode (agc_field) as a ROM, and merging the address
# register into the ROM's read port puts a new register behind the decode that the RTL check cannot
# match. -nordff keeps every register out of the read ports.
export SYNTH_ARGS = -noabc -nordff
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8

# our own stages
include $(PROJECT_DIR)/flow/stages.mk

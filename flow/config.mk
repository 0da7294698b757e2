# Flow settings for pdaf_wsched

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = pdaf_wsched
export PLATFORM = asap7

# design sources
RTL_DIR := $(PROJECT_DIR)/rtl
RTL_UNITS := $(filter-out $(RTL_DIR)/pdaf_pkg.sv $(RTL_DIR)/pdaf_wsched.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export VERILOG_FILES ?= $(RTL_DIR)/pdaf_pkg.sv $(RTL_UNITS) $(RTL_DIR)/pdaf_wsched.sv
export SDC_FILE = $(FLOW_SDC)

# SRAM views, read in place from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt mix: the first flavour gives flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS =
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# layout settings by stage
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/backend.mk

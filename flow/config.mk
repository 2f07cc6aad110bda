# ORFS settings for synthesis; the later stages are the flow/*.tcl scripts

export PLATFORM      = asap7
export DESIGN_NAME   = othrys_hsr
export CORNER        = WC

ifeq ($(PROJECT_DIR),)
  PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
RTL_DIR ?= $(PROJECT_DIR)/rtl

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE           = $(PROJECT_DIR)/flow/othrys_hsr.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeregfile_64x64.lib

# Cells
# LVT is the base Vt and gives the flops and clock buffers. SLVT is there
# for the paths that need it, and its share is held by scripts/vt_share.tcl.
export ASAP7_USE_VT  = LVT SLVT

# The stock adder map builds carry chains of FAx1 and HAxp5, which are slow
# at the slow corner, so adders are left to ABC.
export ADDER_MAP_FILE :=

# Mapping
export ABC_CLOCK_PERIOD_IN_PS = 952
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export SYNTH_MEMORY_MAX_BITS  = 4096
export SYNTH_REPEATABLE_BUILD = 1

# Run
export NUM_CORES ?= 8

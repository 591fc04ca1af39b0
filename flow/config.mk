# ORFS synthesis settings for savannah_ser
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = savannah_ser
export DESIGN_NICKNAME = savannah_ser

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners and threshold voltages
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The platform assigns DONT_USE_CELLS after this file is read, so override keeps our list.
# DFFHQx4 has no scan twin, and without it every flop maps to DFFHQN, which SDFH replaces.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Arrays to registers word by word, so that registers keep their RTL names
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_names.tcl

export NUM_CORES = 4

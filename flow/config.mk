# ==========================================================================
# config.mk : ORFS synthesis settings for bwr
# ==========================================================================

BWR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
export DESIGN_NAME         = bwr
export DESIGN_NICKNAME     = bwr
export PLATFORM            = asap7
export FFE_TAPS           ?= 2
export VERILOG_TOP_PARAMS  = FFE_TAPS $(FFE_TAPS)
export SYNTH_HDL_FRONTEND  = slang
export BWR_RTL            ?= $(sort $(wildcard $(BWR_ROOT)/rtl/*.sv))
export VERILOG_FILES       = $(BWR_RTL)
export SDC_FILE            = $(BWR_ROOT)/constraints/bwr_func.sdc

# ABC takes its delay target from here, not from the SDC.
export ABC_CLOCK_PERIOD_IN_PS = 964.5

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fake.*

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) gives slow ripple adders at this clock,
# so arithmetic is left to ABC. ORFS's "area" script is the one that maps
# against the clock period (map -D); at two taps it placed at -96 ps WNS
# against -147 ps for the default script, with 1% less area.
export ADDER_MAP_FILE      =
export ABC_AREA            = 1
export SYNTH_HIERARCHICAL  = 0

# --------------------------------------------------------------------------
# Script
# --------------------------------------------------------------------------
# The project's script keeps RTL register names and never merges equal
# flops, so the netlist compares with the RTL register by register.
export SYNTH_SCRIPT        = $(BWR_ROOT)/flow/synth.tcl

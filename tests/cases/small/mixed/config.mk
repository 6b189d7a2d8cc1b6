# ORFS settings of the mixed test block

MIXED_CASE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = mixed
export DESIGN_NICKNAME = mixed
export VERILOG_FILES   = $(MIXED_CASE)/mixed.sv
export SDC_FILE        = $(MIXED_CASE)/mixed.sdc

# ABC maps for the fastest clock (clk_a).
export ABC_CLOCK_PERIOD_IN_PS = 600

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

include $(MIXED_CASE)/../flow.mk

export DIE_AREA            = 0 0 36 52
export CORE_AREA           = 2 2 34 50
export MACRO_PLACEMENT_TCL = $(MIXED_CASE)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export PLACE_DENSITY       = 0.65

# trim flop, kept dont_touch
export SMALL_DONT_TOUCH_REGISTERS = c_trim_q*

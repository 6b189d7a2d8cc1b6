# ORFS settings of the plain test block

PLAIN_CASE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = plain
export DESIGN_NICKNAME = plain
export VERILOG_FILES   = $(PLAIN_CASE)/plain.sv
export SDC_FILE        = $(PLAIN_CASE)/plain.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800

include $(PLAIN_CASE)/../flow.mk

export DIE_AREA      = 0 0 16 16
export CORE_AREA     = 2 2 14 14
export PLACE_DENSITY = 0.65

# ORFS settings of the link controller (asap7)

LINK_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../../..)
LINK_CASE  := $(LINK_ROOT)/tests/cases/link_ctrl
LINK_LANES ?= 4
include $(LINK_CASE)/flow/revisions.mk

export DESIGN_NAME     = link_ctrl
export DESIGN_NICKNAME = link_ctrl
export PLATFORM        = asap7

# synthesis
LINK_FILES_F ?= $(LINK_CASE)/rtl/files.f
export VERILOG_FILES       = $(addprefix $(LINK_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(LINK_FILES_F)))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = LANES $(LINK_LANES) $(LINK_PARAMS)
export SYNTH_SCRIPT        = $(LINK_ROOT)/flow/synth.tcl
export CLOCK_GATE_ARGS     = -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
export CORNER              = WC
export ABC_AREA            = 0

export SDC_FILE  = $(LINK_CASE)/constraints/link_ctrl.sdc
export FLOW_SDC  = $(SDC_FILE)

# memories and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(call link_scan_libs,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(call link_scan_libs,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)

# The stock scan step reads run-time copies of the flop libraries with test_cell groups.
link_scan_libs = $(if $(SCAN_LIB_DIR),$(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(SCAN_LIB_DIR)/$(notdir $(lib)),$(lib))),$(1))

# floorplan: core side from the synthesized size, see the block's specification
LINK_CORE_UM_4 = 130
LINK_CORE_UM_1 = 66
LINK_CORE_UM  ?= $(LINK_CORE_UM_$(LINK_LANES))
LINK_MARGIN_UM = 2
export DIE_AREA  = 0 0 $(shell echo "$(LINK_CORE_UM) + 2 * $(LINK_MARGIN_UM)" | bc) $(shell echo "$(LINK_CORE_UM) + 2 * $(LINK_MARGIN_UM)" | bc)
export CORE_AREA = $(LINK_MARGIN_UM) $(LINK_MARGIN_UM) $(shell echo "$(LINK_CORE_UM) + $(LINK_MARGIN_UM)" | bc) $(shell echo "$(LINK_CORE_UM) + $(LINK_MARGIN_UM)" | bc)
export MACRO_PLACEMENT_TCL = $(LINK_CASE)/flow/macros.tcl
LINK_CHANNEL_UM_4 = 13
LINK_CHANNEL_UM_1 = 11.5
export MACRO_CHANNEL_UM = $(LINK_CHANNEL_UM_$(LINK_LANES))
export IO_CONSTRAINTS      = $(LINK_ROOT)/flow/scan_pins.tcl
export PRE_FLOORPLAN_TCL   = $(LINK_ROOT)/flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(LINK_ROOT)/flow/scan_swap.tcl
export SCAN_ENABLE_PORT    = scan_en
export ALNASL_ROOT         = $(LINK_ROOT)

# placement
export PLACE_DENSITY = 0.72

# clock tree and repair
export PRE_CTS_TCL            = $(LINK_ROOT)/flow/pre_cts.tcl
export MACRO_CLOCK_PINS       = clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LINK_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# routing
# The upper row of SRAMs lies half an M4 pitch off the track grid, so their pins get no access in
# detailed routing; the macros move onto the grid right before global routing, where the timing
# repair also gets its lower hold-buffer cap.
export PRE_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/pre_global_route.tcl

# reports
export SKIP_REPORT_METRICS = 1

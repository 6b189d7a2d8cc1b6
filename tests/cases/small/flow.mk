# ORFS settings shared by the small cases (asap7)

SMALL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)

export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(SMALL_ROOT)/flow/synth.tcl
export CLOCK_GATE_ARGS    = -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
export FLOW_SDC           = $(SDC_FILE)

# corners
# A macro's only view is read once for each corner. OpenSTA skips a library whose name it has
# already read, which leaves the fast corner without the macro and crashes the tree builder, so
# build.sh writes a renamed copy of each macro view for the fast corner.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(patsubst %.lib,$(SMALL_ROOT)/build/small/lib/%_fast.lib,$(notdir $(ADDITIONAL_LIBS)))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# floorplan
export IO_CONSTRAINTS     = $(SMALL_ROOT)/flow/scan_pins.tcl
export PRE_FLOORPLAN_TCL  = $(SMALL_ROOT)/flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(SMALL_ROOT)/flow/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en

# placement
export POST_DETAIL_PLACE_TCL = $(SMALL_ROOT)/tests/cases/small/dont_touch.tcl

# clock tree
export PRE_CTS_TCL       = $(SMALL_ROOT)/tests/cases/small/pre_cts.tcl
export POST_CTS_TCL      = $(SMALL_ROOT)/tests/cases/small/dont_touch.tcl
export HOLD_SLACK_MARGIN = 10

# reports
export SKIP_REPORT_METRICS = 1

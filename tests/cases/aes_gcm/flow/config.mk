# ORFS settings of the AES-GCM engine (asap7)

AES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../../..)
AES_CASE := $(AES_ROOT)/tests/cases/aes_gcm
AES_ROUND_STAGES ?= 2
AES_ROUND_COLUMNS ?= 1
AES_GHASH_DIGIT ?= 8
AES_FIFO_DEPTH_LOG2 ?= 1

export DESIGN_NAME     = aes_gcm
export DESIGN_NICKNAME = aes_gcm
export PLATFORM        = asap7

# synthesis
export VERILOG_FILES       = $(addprefix $(AES_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(AES_CASE)/rtl/files.f))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = ROUND_STAGES $(AES_ROUND_STAGES) ROUND_COLUMNS $(AES_ROUND_COLUMNS) \
                             GHASH_DIGIT $(AES_GHASH_DIGIT) FIFO_DEPTH_LOG2 $(AES_FIFO_DEPTH_LOG2)
export SYNTH_SCRIPT        = $(AES_ROOT)/flow/synth.tcl
export CLOCK_GATE_ARGS     = -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
export CORNER              = WC
export ABC_AREA            = 0

export SDC_FILE  = $(AES_CASE)/constraints/aes_gcm.sdc
export FLOW_SDC  = $(SDC_FILE)

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan: core side from the synthesized size, see the block's specification (62 um reduced)
AES_CORE_UM  ?= 70
AES_MARGIN_UM = 2
export DIE_AREA  = 0 0 $(shell echo "$(AES_CORE_UM) + 2 * $(AES_MARGIN_UM)" | bc) $(shell echo "$(AES_CORE_UM) + 2 * $(AES_MARGIN_UM)" | bc)
export CORE_AREA = $(AES_MARGIN_UM) $(AES_MARGIN_UM) $(shell echo "$(AES_CORE_UM) + $(AES_MARGIN_UM)" | bc) $(shell echo "$(AES_CORE_UM) + $(AES_MARGIN_UM)" | bc)
export IO_CONSTRAINTS     = $(AES_ROOT)/flow/scan_pins.tcl
export PRE_FLOORPLAN_TCL  = $(AES_ROOT)/flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(AES_ROOT)/flow/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en

# placement
export PLACE_DENSITY = 0.72

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(AES_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# scan stitching
export ALNASL_ROOT = $(AES_ROOT)

# reports
export SKIP_REPORT_METRICS = 1

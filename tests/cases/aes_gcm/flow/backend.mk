# ORFS settings of the AES-GCM engine for the stages after placement (the start reads config.mk alone)

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# scan stitching
# The stock scan step reads run-time copies of the flop libraries with test_cell groups.
aes_scan_libs = $(if $(SCAN_LIB_DIR),$(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(SCAN_LIB_DIR)/$(notdir $(lib)),$(lib))),$(1))
export SLOW_LIB_FILES = $(call aes_scan_libs,$(WC_NLDM_LIB_FILES))
export FAST_LIB_FILES = $(call aes_scan_libs,$(BC_NLDM_LIB_FILES))

# clock tree
# The block has no macros, so the macro clock-pin hooks of the shared flow find nothing to do.
export PRE_CTS_TCL = $(AES_ROOT)/flow/pre_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(AES_ROOT)/flow/pre_global_route.tcl

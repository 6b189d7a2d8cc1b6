# Link controller: frozen start and stock-stitching baseline (included by the top Makefile)
#
#   make link-start                 synthesis, floorplan with scan swap, placement
#   make link-baseline              stock stitching on a copy of the start, then tree, routing, final
#   make link-start LINK_LANES=1    the reduced configuration, under build/link_ctrl/lanes1-*

LINK_LANES ?= 4
LINK_CORES ?= 6
LINK_CASE  := tests/cases/link_ctrl
LINK_MAKE  := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
LINK_BUILD := $(abspath build/link_ctrl)
include $(LINK_CASE)/flow/revisions.mk
LINK_TAG   := $(if $(filter 4,$(LINK_LANES)),,lanes$(LINK_LANES)-)$(if $(filter A,$(LINK_REVISION)),,rev$(LINK_REVISION)-)
LINK_START := $(LINK_TAG)start
LINK_BASE  := $(LINK_TAG)baseline

# DFFHQx4 and DFFLQx4 are Yosys's default flops and have no scan twin, nor have the larger
# DFFHQN and DFFLQN; the platform sets this list itself, so it goes on the command line.
LINK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*

# stock scan stitching, see the baseline's run record: synchronizer first stages and the stages
# they feed stay off the chains
LINK_CHAINS     := 16
LINK_MAX_LENGTH ?= 700
LINK_MAX_CHAINS ?= 9
LINK_EXCLUDE    := *.stage1*
LINK_CLOCK_MIXING ?= no_mix

# back end, version 2, derived in the block's specification; the start does not see it: the repair
# after the tree and at global routing works on every endpoint below the setup margin (ps), and to a
# larger hold uncertainty (ps) at the SRAM clock pins
LINK_SETUP_MARGIN := 150
LINK_MACRO_HOLD   := 30
LINK_BACKEND := SETUP_SLACK_MARGIN=$(LINK_SETUP_MARGIN) MACRO_HOLD_UNCERTAINTY=$(LINK_MACRO_HOLD)

# A detailed route of the full block takes about 15 GB, so parallel runs share three slots.
LINK_ROUTE_SLOTS ?= 3
link_route_slot = flow/slot.sh $(LINK_BUILD)/slots $(LINK_ROUTE_SLOTS) --

# ORFS's stage goals run in order, also under make full's -j
link_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(LINK_CASE)/flow/config.mk) \
  WORK_HOME=$(LINK_BUILD)/$(1) LINK_LANES=$(LINK_LANES) LINK_REVISION=$(LINK_REVISION) NUM_CORES=$(LINK_CORES) DONT_USE_CELLS='$(LINK_DONT_USE)'
link_results = $(LINK_BUILD)/$(1)/results/asap7/link_ctrl/base
link_stage = flow/stage.sh $(LINK_BUILD)/$(1)/stamps/$(2) '$(3)'

# Start stages hash what builds the start; the baseline stages add this file and the scan settings.
LINK_SETTINGS := lanes=$(LINK_LANES) revision=$(LINK_REVISION) dont_use=$(LINK_DONT_USE)
LINK_STITCH_SETTINGS := $(LINK_SETTINGS) backend=$(LINK_BACKEND) chains=$(LINK_CHAINS)/$(LINK_MAX_LENGTH)/$(LINK_MAX_CHAINS) exclude=$(LINK_EXCLUDE) mix=$(LINK_CLOCK_MIXING)
LINK_RTL      := $(LINK_CASE)/rtl/files.f $(shell grep -v '^\s*\(#\|$$\)' $(LINK_CASE)/rtl/files.f)
LINK_SDC      := $(LINK_CASE)/constraints/link_ctrl.sdc
LINK_CONFIG   := $(LINK_CASE)/flow/config.mk $(LINK_CASE)/flow/revisions.mk
LINK_SEQ_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_[SF][SF]_nldm_220123.lib)

.PHONY: link-start link-baseline link-synth link-floorplan link-place
.PHONY: link-stitch link-cts link-route link-final link-stitch-run

# start
link-synth:
	$(call link_stage,$(LINK_START),1_synth,$(LINK_SETTINGS)) $(LINK_RTL) $(LINK_SDC) $(LINK_CONFIG) flow/synth.tcl -- \
	  $(call link_orfs,$(LINK_START)) do-yosys-canonicalize do-yosys do-1_synth

link-floorplan: link-synth
	$(call link_stage,$(LINK_START),2_floorplan,$(LINK_SETTINGS)) $(call link_results,$(LINK_START))/1_2_yosys.v $(LINK_SDC) \
	  $(LINK_CONFIG) $(LINK_CASE)/flow/macros.tcl flow/pre_floorplan.tcl flow/scan_swap.tcl flow/scan_pins.tcl -- \
	  $(call link_orfs,$(LINK_START)) do-floorplan

link-place: link-floorplan
	$(call link_stage,$(LINK_START),3_place,$(LINK_SETTINGS)) $(call link_results,$(LINK_START))/2_floorplan.odb $(LINK_CONFIG) -- \
	  $(call link_orfs,$(LINK_START)) do-place

link-start: link-place

# Figures for the start's run record (tools/placed_report.tcl) and a picture small enough to commit
LINK_REPORT_DIR := $(LINK_BUILD)/$(LINK_START)/report

.PHONY: link-start-report
link-start-report: link-place
	rm -rf $(LINK_REPORT_DIR)
	mkdir -p $(LINK_REPORT_DIR)
	$(call link_orfs,$(LINK_START)) RUN_SCRIPT=$(abspath tools/placed_report.tcl) RUN_LOG_NAME_STEM=placed_report \
	  PLACED_ODB=3_place.odb REPORT_OUT=$(LINK_REPORT_DIR)/placed.txt PLACEMENT_BOXES=$(LINK_REPORT_DIR)/boxes.txt run \
	  > $(LINK_REPORT_DIR)/placed_report.log
	python3 tools/placement_png.py $(LINK_REPORT_DIR)/boxes.txt $(LINK_REPORT_DIR)/placement.png 480
	cat $(LINK_REPORT_DIR)/placed.txt

# baseline
link-stitch: link-start
	$(call link_stage,$(LINK_BASE),3_stitch,$(LINK_STITCH_SETTINGS)) $(call link_results,$(LINK_START))/3_place.odb \
	  $(call link_results,$(LINK_START))/3_place.sdc $(LINK_CONFIG) $(LINK_CASE)/flow/link_ctrl.mk $(LINK_SEQ_LIBS) \
	  flow/scan_liberty.tcl flow/stock_stitch.tcl flow/write_scandef.tcl -- \
	  $(LINK_MAKE) link-stitch-run

link-stitch-run:
	rm -rf $(call link_results,$(LINK_BASE)) $(LINK_BUILD)/$(LINK_BASE)/scan_lib
	mkdir -p $(call link_results,$(LINK_BASE)) $(LINK_BUILD)/$(LINK_BASE)/scan_lib
	cp $(call link_results,$(LINK_START))/* $(call link_results,$(LINK_BASE))/
	mv $(call link_results,$(LINK_BASE))/3_place.odb $(call link_results,$(LINK_BASE))/3_place_start.odb
	for lib in $(LINK_SEQ_LIBS); do \
	  flow/scan_liberty.tcl $$lib $(LINK_BUILD)/$(LINK_BASE)/scan_lib/$$(basename $$lib) || exit 1; \
	done
	$(call link_orfs,$(LINK_BASE)) SCAN_LIB_DIR=$(LINK_BUILD)/$(LINK_BASE)/scan_lib \
	  SCAN_EXCLUDE_REGISTERS='$(LINK_EXCLUDE)' SCAN_CHAINS=$(LINK_CHAINS) SCAN_MAX_LENGTH=$(LINK_MAX_LENGTH) SCAN_MAX_CHAINS=$(LINK_MAX_CHAINS) \
	  SCAN_CLOCK_MIXING=$(LINK_CLOCK_MIXING) RUN_SCRIPT=$(abspath flow/stock_stitch.tcl) RUN_LOG_NAME_STEM=3_6_stitch run
	test -f $(call link_results,$(LINK_BASE))/3_place.odb
	test -f $(call link_results,$(LINK_BASE))/3_stitch.scandef

link-cts: link-stitch
	$(call link_stage,$(LINK_BASE),4_cts,$(LINK_STITCH_SETTINGS)) $(call link_results,$(LINK_BASE))/3_place.odb $(LINK_SDC) \
	  $(LINK_CONFIG) $(LINK_CASE)/flow/link_ctrl.mk flow/post_cts.tcl flow/macro_hold.tcl -- \
	  $(call link_orfs,$(LINK_BASE)) $(LINK_BACKEND) do-cts

link-route: link-cts
	$(call link_stage,$(LINK_BASE),5_route,$(LINK_STITCH_SETTINGS)) $(call link_results,$(LINK_BASE))/4_cts.odb $(LINK_CONFIG) $(LINK_CASE)/flow/link_ctrl.mk -- \
	  $(link_route_slot) $(call link_orfs,$(LINK_BASE)) $(LINK_BACKEND) do-route

link-final: link-route
	$(call link_stage,$(LINK_BASE),6_final,$(LINK_STITCH_SETTINGS)) $(call link_results,$(LINK_BASE))/5_route.odb $(LINK_CONFIG) $(LINK_CASE)/flow/link_ctrl.mk -- \
	  $(call link_orfs,$(LINK_BASE)) $(LINK_BACKEND) do-finish do-gds

link-baseline: link-final

# The stock step with clocks mixed, stitched only, as a reference for balance (it adds no lockup
# latch, so its chains are not expected to shift)
.PHONY: link-stitch-mixed
link-stitch-mixed: link-start
	$(LINK_MAKE) link-stitch-run LINK_BASE=$(LINK_TAG)baseline-mixed LINK_CLOCK_MIXING=clock_mix \
	  LINK_MAX_LENGTH=546 LINK_MAX_CHAINS=16

# AES-GCM engine: lint, bench, synthesis and frozen start (included by the top Makefile)
#
#   make aes-lint                       Verilator lint and slang elaboration, reduced, ring and full
#   make aes-bench                      the testbench's runs, reduced and ring configurations
#   make aes-bench AES_BENCH=full       the same on the full configuration
#   make aes-synth-reduced              ORFS synthesis of the reduced configuration and its sizes
#   make aes-sizes                      the same at full size, on the start's synthesis, outside CI
#   make aes-start                      synthesis, floorplan with scan swap, placement, outside CI
#   make aes-start-report               figures and placement picture of the start
#   make aes-trial                      the start's stages with a relaxed core clock, under build/aes_gcm/trial

AES_CASE  := tests/cases/aes_gcm
AES_BUILD := $(abspath build/aes_gcm)
AES_CORES ?= 4
AES_TB    := $(MAKE) --no-print-directory -f $(AES_CASE)/tb/Makefile
AES_BENCH ?= reduced ring

# round stages, columns per cycle, GHASH digit bits, FIFO depth (log2) as in the testbench's
# Makefile, and the core side (um)
AES_FULL    := 2 1 8 1 70
AES_REDUCED := 1 1 4 1 62
aes_params = AES_ROUND_STAGES=$(word 1,$(1)) AES_ROUND_COLUMNS=$(word 2,$(1)) AES_GHASH_DIGIT=$(word 3,$(1)) \
  AES_FIFO_DEPTH_LOG2=$(word 4,$(1)) AES_CORE_UM=$(word 5,$(1))

# Same dont-use list as the link controller, so that every flop has a scan twin
AES_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*

AES_SDC ?= $(AES_CASE)/constraints/aes_gcm.sdc

# ORFS's stage goals run in order
aes_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(AES_CASE)/flow/config.mk) \
  WORK_HOME=$(AES_BUILD)/$(1) $(call aes_params,$(2)) NUM_CORES=$(AES_CORES) DONT_USE_CELLS='$(AES_DONT_USE)' \
  SDC_FILE=$(abspath $(AES_SDC))
aes_results = $(AES_BUILD)/$(1)/results/asap7/aes_gcm/base
aes_stage = flow/stage.sh $(AES_BUILD)/$(1)/stamps/$(2) '$(3)'

AES_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(AES_CASE)/design.json"))["bench"]["plusargs"]))')

.PHONY: aes-lint aes-bench aes-synth-reduced aes-sizes
.PHONY: aes-synth aes-floorplan aes-place aes-start aes-start-report aes-trial

aes-lint:
	for config in reduced ring full; do \
	  $(AES_TB) lint CONFIG=$$config && $(AES_TB) elaborate CONFIG=$$config || exit 1; \
	done

aes-bench:
	for config in $(AES_BENCH); do \
	  $(AES_TB) run flipped CONFIG=$$config RUNS="$(AES_RUNS)" || exit 1; \
	done

# sizes
AES_SIZES := grep -E '^(cells|class|dont_touch|Startpoint|Endpoint|.*data arrival|.*slack)'

aes-synth-reduced:
	rm -rf $(AES_BUILD)/reduced
	$(call aes_orfs,reduced,$(AES_REDUCED)) do-yosys-canonicalize do-yosys do-1_synth
	set -o pipefail; $(call aes_orfs,reduced,$(AES_REDUCED)) RUN_SCRIPT=$(abspath $(AES_CASE)/flow/synth_report.tcl) \
	  RUN_LOG_NAME_STEM=synth_report run | $(AES_SIZES)

aes-sizes: aes-synth
	set -o pipefail; $(call aes_orfs,$(AES_START),$(AES_FULL)) RUN_SCRIPT=$(abspath $(AES_CASE)/flow/synth_report.tcl) \
	  RUN_LOG_NAME_STEM=synth_report run | $(AES_SIZES)

# start; the stages hash what builds them
AES_START    ?= start
AES_SETTINGS := full=$(AES_FULL) dont_use=$(AES_DONT_USE)
AES_RTL      := $(AES_CASE)/rtl/files.f $(shell grep -v '^\s*\(#\|$$\)' $(AES_CASE)/rtl/files.f)
AES_CONFIG   := $(AES_CASE)/flow/config.mk

aes-synth:
	$(call aes_stage,$(AES_START),1_synth,$(AES_SETTINGS)) $(AES_RTL) $(AES_SDC) $(AES_CONFIG) flow/synth.tcl -- \
	  $(call aes_orfs,$(AES_START),$(AES_FULL)) do-yosys-canonicalize do-yosys do-1_synth

aes-floorplan: aes-synth
	$(call aes_stage,$(AES_START),2_floorplan,$(AES_SETTINGS)) $(call aes_results,$(AES_START))/1_2_yosys.v $(AES_SDC) \
	  $(AES_CONFIG) flow/pre_floorplan.tcl flow/scan_swap.tcl flow/scan_pins.tcl -- \
	  $(call aes_orfs,$(AES_START),$(AES_FULL)) do-floorplan

aes-place: aes-floorplan
	$(call aes_stage,$(AES_START),3_place,$(AES_SETTINGS)) $(call aes_results,$(AES_START))/2_floorplan.odb $(AES_CONFIG) -- \
	  $(call aes_orfs,$(AES_START),$(AES_FULL)) do-place

aes-start: aes-place

# Figures for the run record (tools/placed_report.tcl) and a picture small enough to commit
AES_REPORT_DIR := $(AES_BUILD)/$(AES_START)/report

aes-start-report: aes-place
	rm -rf $(AES_REPORT_DIR)
	mkdir -p $(AES_REPORT_DIR)
	$(call aes_orfs,$(AES_START),$(AES_FULL)) RUN_SCRIPT=$(abspath tools/placed_report.tcl) RUN_LOG_NAME_STEM=placed_report \
	  PLACED_ODB=3_place.odb REPORT_OUT=$(AES_REPORT_DIR)/placed.txt PLACEMENT_BOXES=$(AES_REPORT_DIR)/boxes.txt run \
	  > $(AES_REPORT_DIR)/placed_report.log
	python3 tools/placement_png.py $(AES_REPORT_DIR)/boxes.txt $(AES_REPORT_DIR)/placement.png 480
	cat $(AES_REPORT_DIR)/placed.txt

# Clock trial: the start's stages on a copy of the SDC whose core period is relaxed, to find the
# stock flow's limit (see the specification's clock periods)
AES_TRIAL_PERIOD ?= 2800

aes-trial:
	mkdir -p $(AES_BUILD)/trial
	sed 's/^set core_period [0-9]*$$/set core_period $(AES_TRIAL_PERIOD)/' $(AES_CASE)/constraints/aes_gcm.sdc > $(AES_BUILD)/trial/aes_gcm.sdc
	grep -qx 'set core_period $(AES_TRIAL_PERIOD)' $(AES_BUILD)/trial/aes_gcm.sdc
	$(MAKE) --no-print-directory aes-start-report AES_START=trial AES_SDC=$(AES_BUILD)/trial/aes_gcm.sdc

include $(AES_CASE)/flow/aes_gcm_baseline.mk
include $(AES_CASE)/flow/aes_gcm_scan.mk

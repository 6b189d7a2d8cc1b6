# AES-GCM engine: lint, bench and synthesis (included by the top Makefile)
#
#   make aes-lint                       Verilator lint and slang elaboration, reduced, ring and full
#   make aes-bench                      the testbench's runs, reduced and ring configurations
#   make aes-bench AES_BENCH=full       the same on the full configuration
#   make aes-synth-reduced              ORFS synthesis of the reduced configuration and its sizes
#   make aes-synth                      the same at full size, outside CI

AES_CASE  := tests/cases/aes_gcm
AES_BUILD := $(abspath build/aes_gcm)
AES_CORES ?= 4
AES_TB    := $(MAKE) --no-print-directory -f $(AES_CASE)/tb/Makefile
AES_BENCH ?= reduced ring

# round stages, columns per cycle, GHASH digit bits, FIFO depth (log2) as in the testbench's
# Makefile, and the core side (um)
AES_FULL    := 1 4 16 1 75
AES_REDUCED := 1 1 4 1 62
aes_params = AES_ROUND_STAGES=$(word 1,$(1)) AES_ROUND_COLUMNS=$(word 2,$(1)) AES_GHASH_DIGIT=$(word 3,$(1)) \
  AES_FIFO_DEPTH_LOG2=$(word 4,$(1)) AES_CORE_UM=$(word 5,$(1))

# Same dont-use list as the link controller, so that every flop has a scan twin
AES_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*

aes_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(AES_CASE)/flow/config.mk) \
  WORK_HOME=$(AES_BUILD)/$(1) $(call aes_params,$(2)) NUM_CORES=$(AES_CORES) DONT_USE_CELLS='$(AES_DONT_USE)'

AES_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(AES_CASE)/design.json"))["bench"]["plusargs"]))')

.PHONY: aes-lint aes-bench aes-synth-reduced aes-synth

aes-lint:
	for config in reduced ring full; do \
	  $(AES_TB) lint CONFIG=$$config && $(AES_TB) elaborate CONFIG=$$config || exit 1; \
	done

aes-bench:
	for config in $(AES_BENCH); do \
	  $(AES_TB) run flipped CONFIG=$$config RUNS="$(AES_RUNS)" || exit 1; \
	done

aes-synth-reduced:
	rm -rf $(AES_BUILD)/reduced
	$(call aes_orfs,reduced,$(AES_REDUCED)) do-yosys-canonicalize do-yosys do-1_synth
	set -o pipefail; $(call aes_orfs,reduced,$(AES_REDUCED)) RUN_SCRIPT=$(abspath $(AES_CASE)/flow/synth_report.tcl) \
	  RUN_LOG_NAME_STEM=synth_report run | grep -E '^(cells|class|dont_touch|Startpoint|Endpoint|.*data arrival|.*slack)'

aes-synth:
	rm -rf $(AES_BUILD)/full
	$(call aes_orfs,full,$(AES_FULL)) do-yosys-canonicalize do-yosys do-1_synth
	set -o pipefail; $(call aes_orfs,full,$(AES_FULL)) RUN_SCRIPT=$(abspath $(AES_CASE)/flow/synth_report.tcl) \
	  RUN_LOG_NAME_STEM=synth_report run | grep -E '^(cells|class|dont_touch|Startpoint|Endpoint|.*data arrival|.*slack)'

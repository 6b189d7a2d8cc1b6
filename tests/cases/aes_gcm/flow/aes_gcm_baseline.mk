# AES-GCM engine: stock-stitching baseline, its noise reruns and their checks (included by aes_gcm.mk)
#
#   make aes-baseline                stock stitching on a copy of the start, then tree, routing, final
#   make aes-noise                   the baseline's back end twice more, after a no-edit pass that shuffles instances
#   make aes-signoff-VARIANT         sign-off of one routed run, both parts whatever the first says
#   make aes-results-checks          shift checker on the stock chains, scan metrics of every stock run

AES_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
AES_BASE     := baseline
AES_BACK_END := $(AES_CASE)/flow/backend.mk
AES_PLANNER  := build/planner/alnasl-plan
AES_SEQ_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_[SF][SF]_nldm_220123.lib)

# stock scan stitching, see the baseline's run record: the synchronizer stages and key_valid stay
# off the chains, and 9 core chains with 1 bus chain make the 10
AES_CHAINS        := 10
AES_MAX_LENGTH    ?= 330
AES_MAX_CHAINS    ?= 9
AES_EXCLUDE       := *.stage1* *.key_valid*
AES_CLOCK_MIXING  ?= no_mix

# back end, version 2, derived in the block's specification; the start does not see it
AES_SETUP_MARGIN := 182
AES_MACRO_HOLD   := 30
AES_BACKEND := SETUP_SLACK_MARGIN=$(AES_SETUP_MARGIN) MACRO_HOLD_UNCERTAINTY=$(AES_MACRO_HOLD)

# Detailed routes share three slots with every other run on the machine; point AES_ROUTE_SLOTS at
# the other runs' slot folder to queue behind them.
AES_ROUTE_SLOTS ?= $(AES_BUILD)/slots
aes_route_slot = flow/slot.sh $(AES_ROUTE_SLOTS) 3 --

# ORFS's stage goals run in order, also under make -j
aes_back_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(AES_BACK_END)) \
  WORK_HOME=$(AES_BUILD)/$(1) $(call aes_params,$(AES_FULL)) NUM_CORES=$(AES_CORES) DONT_USE_CELLS='$(AES_DONT_USE)' \
  SDC_FILE=$(abspath $(AES_SDC))

AES_STITCH_SETTINGS := $(AES_SETTINGS) backend=$(AES_BACKEND) chains=$(AES_CHAINS)/$(AES_MAX_LENGTH)/$(AES_MAX_CHAINS) \
  exclude=$(AES_EXCLUDE) mix=$(AES_CLOCK_MIXING)
AES_BACK_FILES := $(AES_CONFIG) $(AES_BACK_END) $(AES_CASE)/flow/aes_gcm_baseline.mk
AES_CTS_FILES  := flow/pre_cts.tcl flow/post_cts.tcl flow/macro_hold.tcl flow/repair_cap.tcl
AES_GRT_FILES  := flow/pre_global_route.tcl flow/macro_on_track.tcl flow/repair_cap.tcl
AES_TOOL       := $(wildcard tcl/alnasl/*.tcl) $(wildcard src/planner/*.cpp src/planner/*.h)

.PHONY: aes-stitch aes-stitch-run aes-cts aes-route aes-final aes-baseline
.PHONY: aes-noise $(addprefix aes-noise-,1 2 3 4)

# baseline
aes-stitch: aes-start
	$(call aes_stage,$(AES_BASE),3_stitch,$(AES_STITCH_SETTINGS)) $(call aes_results,$(AES_START))/3_place.odb \
	  $(call aes_results,$(AES_START))/3_place.sdc $(AES_BACK_FILES) $(AES_SEQ_LIBS) \
	  flow/scan_liberty.tcl flow/stock_stitch.tcl flow/write_scandef.tcl -- \
	  $(AES_MAKE) aes-stitch-run

aes-stitch-run:
	rm -rf $(call aes_results,$(AES_BASE)) $(AES_BUILD)/$(AES_BASE)/scan_lib
	mkdir -p $(call aes_results,$(AES_BASE)) $(AES_BUILD)/$(AES_BASE)/scan_lib
	cp $(call aes_results,$(AES_START))/* $(call aes_results,$(AES_BASE))/
	mv $(call aes_results,$(AES_BASE))/3_place.odb $(call aes_results,$(AES_BASE))/3_place_start.odb
	for lib in $(AES_SEQ_LIBS); do \
	  flow/scan_liberty.tcl $$lib $(AES_BUILD)/$(AES_BASE)/scan_lib/$$(basename $$lib) || exit 1; \
	done
	$(call aes_back_orfs,$(AES_BASE)) SCAN_LIB_DIR=$(AES_BUILD)/$(AES_BASE)/scan_lib \
	  SCAN_EXCLUDE_REGISTERS='$(AES_EXCLUDE)' SCAN_CHAINS=$(AES_CHAINS) SCAN_MAX_LENGTH=$(AES_MAX_LENGTH) \
	  SCAN_MAX_CHAINS=$(AES_MAX_CHAINS) SCAN_CLOCK_MIXING=$(AES_CLOCK_MIXING) \
	  RUN_SCRIPT=$(abspath flow/stock_stitch.tcl) RUN_LOG_NAME_STEM=3_6_stitch run
	test -f $(call aes_results,$(AES_BASE))/3_place.odb
	test -f $(call aes_results,$(AES_BASE))/3_stitch.scandef

aes-cts: aes-stitch
	$(call aes_stage,$(AES_BASE),4_cts,$(AES_STITCH_SETTINGS)) $(call aes_results,$(AES_BASE))/3_place.odb $(AES_SDC) \
	  $(AES_BACK_FILES) $(AES_CTS_FILES) -- \
	  $(call aes_back_orfs,$(AES_BASE)) $(AES_BACKEND) do-cts

aes-route: aes-cts
	$(call aes_stage,$(AES_BASE),5_route,$(AES_STITCH_SETTINGS)) $(call aes_results,$(AES_BASE))/4_cts.odb \
	  $(AES_BACK_FILES) $(AES_GRT_FILES) -- \
	  $(aes_route_slot) $(call aes_back_orfs,$(AES_BASE)) $(AES_BACKEND) do-route

aes-final: aes-route
	$(call aes_stage,$(AES_BASE),6_final,$(AES_STITCH_SETTINGS)) $(call aes_results,$(AES_BASE))/5_route.odb $(AES_BACK_FILES) -- \
	  $(call aes_back_orfs,$(AES_BASE)) $(AES_BACKEND) do-finish do-gds

aes-baseline: aes-final

# noise reruns
aes_noise_variant = noise$(1)

define aes_noise_rules
aes-noise-$(1): aes-stitch $$(AES_PLANNER)
	$$(call aes_stage,$$(call aes_noise_variant,$(1)),3_shuffle,seed=$(1)) $$(call aes_results,$$(AES_BASE))/3_place.odb \
	  $$(AES_BACK_FILES) $$(AES_TOOL) flow/alnasl_shuffle.tcl -- \
	  $$(AES_MAKE) aes-noise-$(1)-shuffle
	$$(call aes_stage,$$(call aes_noise_variant,$(1)),4_cts,$$(AES_BACKEND)) $$(call aes_results,$$(call aes_noise_variant,$(1)))/3_place.odb \
	  $$(AES_SDC) $$(AES_BACK_FILES) $$(AES_CTS_FILES) -- \
	  $$(call aes_back_orfs,$$(call aes_noise_variant,$(1))) $$(AES_BACKEND) do-cts
	$$(call aes_stage,$$(call aes_noise_variant,$(1)),5_route,$$(AES_BACKEND)) $$(call aes_results,$$(call aes_noise_variant,$(1)))/4_cts.odb \
	  $$(AES_BACK_FILES) $$(AES_GRT_FILES) -- \
	  $$(aes_route_slot) $$(call aes_back_orfs,$$(call aes_noise_variant,$(1))) $$(AES_BACKEND) do-route
	$$(call aes_stage,$$(call aes_noise_variant,$(1)),6_final,$$(AES_BACKEND)) $$(call aes_results,$$(call aes_noise_variant,$(1)))/5_route.odb \
	  $$(AES_BACK_FILES) -- \
	  $$(call aes_back_orfs,$$(call aes_noise_variant,$(1))) $$(AES_BACKEND) do-finish do-gds

aes-noise-$(1)-shuffle:
	rm -rf $$(call aes_results,$$(call aes_noise_variant,$(1)))
	mkdir -p $$(call aes_results,$$(call aes_noise_variant,$(1)))
	cp $$(call aes_results,$$(AES_BASE))/* $$(call aes_results,$$(call aes_noise_variant,$(1)))/
	mv $$(call aes_results,$$(call aes_noise_variant,$(1)))/3_place.odb $$(call aes_results,$$(call aes_noise_variant,$(1)))/3_place_start.odb
	$$(call aes_back_orfs,$$(call aes_noise_variant,$(1))) SCAN_SEED=$(1) \
	  RUN_SCRIPT=$$(abspath flow/alnasl_shuffle.tcl) RUN_LOG_NAME_STEM=3_6_shuffle run
	test -f $$(call aes_results,$$(call aes_noise_variant,$(1)))/3_place.odb
endef
# A seed whose back end does not finish is recorded, and the next seed takes its place.
AES_NOISE_SEEDS ?= 1 2
$(foreach seed,1 2 3 4,$(eval $(call aes_noise_rules,$(seed))))

aes-noise: $(addprefix aes-noise-,$(AES_NOISE_SEEDS))

# sign-off, shift checker and scan metrics
AES_SIGNOFF_OUT  := $(abspath build/signoff)
AES_SIGNOFF_JOBS ?= 2
AES_NOISE_RUNS   := $(foreach seed,$(AES_NOISE_SEEDS),$(call aes_noise_variant,$(seed)))

.PHONY: aes-results aes-results-checks

aes-signoff-%:
	$(call signoff_parts,signoff/aes_gcm.toml,$*,$(AES_SIGNOFF_OUT)/aes-$*,$(AES_SIGNOFF_JOBS))

# The stock step leaves the clock gates' test pins tied low, so chains through gated flops fail in
# the checker, the noise runs' as well as the baseline's.
aes-results-checks:
	$(foreach run,$(AES_BASE) $(AES_NOISE_RUNS),$(call shift_check_kept,$(AES_CASE)/flow/shift_check.sh,$(run),,$(AES_BUILD)) &&) true
	$(foreach run,$(AES_BASE) $(AES_NOISE_RUNS),$(AES_CASE)/flow/scan_metrics.sh $(run) &&) true

# Sign-off verdicts are results to record, so every run is judged even when one fails.
aes-results:
	$(AES_MAKE) -k -j3 aes-results-checks $(addprefix aes-signoff-,$(AES_BASE) $(AES_NOISE_RUNS))

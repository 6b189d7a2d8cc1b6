# AES-GCM engine: alnasl-scan's run on the frozen start (included by aes_gcm.mk after the baseline)
#
#   make aes-scan            pass 1 on a copy of the start, tree with pass 2, routing, final
#   make aes-scan-key-off    the same under build/aes_gcm/scan_key_off, with the chain spec that
#                            lists key_valid as dont_touch (chains_key_off.tcl)
#   make aes-judge-VARIANT   the same as aes-signoff-VARIANT
#   make aes-scan-results    sign-off, shift checker and scan metrics of the routed run
#   make aes-scan-replay     each pass's change list replayed on its input and compared with its output
#   (AES_SCAN=scan_key_off AES_SPEC=tests/cases/aes_gcm/chains_key_off.tcl for the second run)
#   make aes-verdicts        build/aes_gcm/verdicts.md from the results of every run: verdicts and bars
#   make aes-full            every AES-GCM result from a clean checkout: the runs, their checks, the verdicts
#
# The run uses the tool and the back end exactly as the link controller's release run does; only
# the chain spec is the block's own.

AES_SCAN      := scan
AES_SPEC      := $(AES_CASE)/chains.tcl
AES_SCAN_TOOL := $(AES_TOOL) flow/alnasl_pass1.tcl flow/alnasl_pass2.tcl
aes_scan_env   = SCAN_SPEC=$(abspath $(AES_SPEC)) SCAN_PLANNER=$(abspath $(AES_PLANNER)) \
  SCAN_OUT=$(AES_BUILD)/$(AES_SCAN)/alnasl

.PHONY: aes-scan aes-scan-pass1 aes-scan-pass1-run aes-scan-cts aes-scan-route aes-scan-final

aes-scan-pass1: aes-start $(AES_PLANNER)
	$(call aes_stage,$(AES_SCAN),3_scan) $(call aes_results,$(AES_START))/3_place.odb \
	  $(call aes_results,$(AES_START))/3_place.sdc $(AES_SPEC) $(AES_BACK_FILES) $(AES_SCAN_TOOL) -- \
	  $(AES_MAKE) aes-scan-pass1-run

aes-scan-pass1-run:
	rm -rf $(call aes_results,$(AES_SCAN)) $(AES_BUILD)/$(AES_SCAN)/alnasl
	mkdir -p $(call aes_results,$(AES_SCAN)) $(AES_BUILD)/$(AES_SCAN)/alnasl
	cp $(call aes_results,$(AES_START))/* $(call aes_results,$(AES_SCAN))/
	mv $(call aes_results,$(AES_SCAN))/3_place.odb $(call aes_results,$(AES_SCAN))/3_place_start.odb
	$(call aes_back_orfs,$(AES_SCAN)) $(aes_scan_env) \
	  RUN_SCRIPT=$(abspath flow/alnasl_pass1.tcl) RUN_LOG_NAME_STEM=3_6_alnasl run
	test -f $(AES_BUILD)/$(AES_SCAN)/alnasl/pass1/scan.def

aes-scan-cts: aes-scan-pass1
	$(call aes_stage,$(AES_SCAN),4_cts,$(AES_BACKEND)) $(call aes_results,$(AES_SCAN))/3_place.odb $(AES_SDC) \
	  $(AES_SPEC) $(AES_BACK_FILES) $(AES_CTS_FILES) $(AES_SCAN_TOOL) -- \
	  $(call aes_back_orfs,$(AES_SCAN)) $(aes_scan_env) SCAN_POST_CTS_TCL=$(abspath flow/alnasl_pass2.tcl) \
	  $(AES_BACKEND) do-cts

aes-scan-route: aes-scan-cts
	$(call aes_stage,$(AES_SCAN),5_route,$(AES_BACKEND)) $(call aes_results,$(AES_SCAN))/4_cts.odb \
	  $(AES_BACK_FILES) $(AES_GRT_FILES) -- \
	  $(aes_route_slot) $(call aes_back_orfs,$(AES_SCAN)) $(AES_BACKEND) do-route

aes-scan-final: aes-scan-route
	$(call aes_stage,$(AES_SCAN),6_final,$(AES_BACKEND)) $(call aes_results,$(AES_SCAN))/5_route.odb $(AES_BACK_FILES) -- \
	  $(call aes_back_orfs,$(AES_SCAN)) $(AES_BACKEND) do-finish do-gds

aes-scan: aes-scan-final

# The released tool's run with the block owner's rule in the chain spec: the unchanged run's spec
# did not list key_valid, so the tool stitched it (runs/aes_gcm/tool_release_1_0.md).
AES_KEY_OFF := AES_SCAN=scan_key_off AES_SPEC=$(AES_CASE)/chains_key_off.tcl
.PHONY: aes-scan-key-off
aes-scan-key-off:
	$(AES_MAKE) aes-scan $(AES_KEY_OFF)

.PHONY: aes-scan-results aes-scan-replay aes-verdicts aes-full
aes_scan_dir = $(AES_BUILD)/$(AES_SCAN)/alnasl

aes-judge-%: aes-signoff-% ;

aes-scan-results: aes-signoff-$(AES_SCAN)
	$(call shift_check_kept,$(AES_CASE)/flow/shift_check.sh,$(AES_SCAN),$(aes_scan_dir)/pass2/scan.def,$(AES_BUILD))
	$(AES_CASE)/flow/scan_metrics.sh $(AES_SCAN) $(aes_scan_dir)/pass1/changes.tcl $(aes_scan_dir)/pass2/changes.tcl

aes-scan-replay:
	$(call alnasl_replay_pair,$(AES_BUILD)/$(AES_SCAN),$(call aes_results,$(AES_SCAN))/3_place_start.odb,$(call aes_results,$(AES_SCAN))/3_place.odb,$(AES_BUILD)/$(AES_SCAN)/replay)

aes-verdicts:
	tools/verdicts.py aes_gcm

# The start is built first, alone, since the second tool run is a make of its own that reads it. A
# replay that differs is a result like the others, so the checks go on and the verdicts judge it;
# the verdicts' exit status is the target's.
aes-full: $(AES_PLANNER)
	$(AES_MAKE) aes-start
	$(AES_MAKE) -j4 aes-baseline aes-noise aes-scan aes-scan-key-off
	$(AES_MAKE) -k aes-results-checks $(addprefix aes-signoff-,$(AES_BASE) $(AES_NOISE_RUNS))
	$(AES_MAKE) aes-scan-results
	-$(AES_MAKE) aes-scan-replay
	$(AES_MAKE) aes-scan-results $(AES_KEY_OFF)
	-$(AES_MAKE) aes-scan-replay $(AES_KEY_OFF)
	$(AES_MAKE) aes-verdicts

# Link controller: alnasl-scan's run and the noise runs of the stock back end (included after link_ctrl.mk)
#
#   make link-scan      pass 1 on a copy of the start, tree with pass 2, routing, final
#   make link-noise     the baseline's back end twice more, after a no-edit pass that shuffles instances

LINK_SCAN_NAME ?= scan
LINK_SCAN    := $(LINK_TAG)$(LINK_SCAN_NAME)
LINK_SPEC    := $(LINK_CASE)/chains.tcl
LINK_PLANNER := build/planner/alnasl-plan
LINK_TOOL    := $(wildcard tcl/alnasl/*.tcl) $(wildcard src/planner/*.cpp src/planner/*.h) flow/alnasl_pass1.tcl flow/alnasl_pass2.tcl

# With LINK_PREVIOUS, a SCANDEF of the previous revision's chains, both passes change them as little
# as they can (netlist drop)
LINK_PREVIOUS ?=
LINK_PREVIOUS_ARGS := $(if $(LINK_PREVIOUS),SCAN_PREVIOUS=$(abspath $(LINK_PREVIOUS)))

.PHONY: link-scan link-scan-pass1 link-scan-pass1-run link-scan-cts link-scan-route link-scan-final
.PHONY: link-noise $(addprefix link-noise-,1 2 3 4)

$(LINK_PLANNER): $(wildcard src/planner/*.cpp src/planner/*.h) CMakeLists.txt
	cmake -S . -B build/planner -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build build/planner -j4 --target alnasl-plan

link-scan-pass1: link-start $(LINK_PLANNER)
	$(call link_stage,$(LINK_SCAN),3_scan,$(if $(LINK_PREVIOUS),previous)) $(call link_results,$(LINK_START))/3_place.odb \
	  $(call link_results,$(LINK_START))/3_place.sdc $(LINK_SPEC) $(LINK_CONFIG) $(LINK_TOOL) $(LINK_PREVIOUS) -- \
	  $(LINK_MAKE) link-scan-pass1-run

link-scan-pass1-run:
	rm -rf $(call link_results,$(LINK_SCAN)) $(LINK_BUILD)/$(LINK_SCAN)/alnasl
	mkdir -p $(call link_results,$(LINK_SCAN)) $(LINK_BUILD)/$(LINK_SCAN)/alnasl
	cp $(call link_results,$(LINK_START))/* $(call link_results,$(LINK_SCAN))/
	mv $(call link_results,$(LINK_SCAN))/3_place.odb $(call link_results,$(LINK_SCAN))/3_place_start.odb
	$(call link_orfs,$(LINK_SCAN)) SCAN_SPEC=$(abspath $(LINK_SPEC)) SCAN_PLANNER=$(abspath $(LINK_PLANNER)) \
	  SCAN_OUT=$(LINK_BUILD)/$(LINK_SCAN)/alnasl $(LINK_PREVIOUS_ARGS) \
	  RUN_SCRIPT=$(abspath flow/alnasl_pass1.tcl) RUN_LOG_NAME_STEM=3_6_alnasl run
	test -f $(LINK_BUILD)/$(LINK_SCAN)/alnasl/pass1/scan.def

link-scan-cts: link-scan-pass1
	$(call link_stage,$(LINK_SCAN),4_cts,$(LINK_BACKEND)$(if $(LINK_PREVIOUS), previous)) $(call link_results,$(LINK_SCAN))/3_place.odb $(LINK_SDC) \
	  $(LINK_CONFIG) $(LINK_TOOL) flow/post_cts.tcl flow/macro_hold.tcl $(LINK_PREVIOUS) -- \
	  $(call link_orfs,$(LINK_SCAN)) SCAN_SPEC=$(abspath $(LINK_SPEC)) SCAN_PLANNER=$(abspath $(LINK_PLANNER)) \
	  SCAN_OUT=$(LINK_BUILD)/$(LINK_SCAN)/alnasl SCAN_POST_CTS_TCL=$(abspath flow/alnasl_pass2.tcl) $(LINK_PREVIOUS_ARGS) \
	  $(LINK_BACKEND) do-cts

link-scan-route: link-scan-cts
	$(call link_stage,$(LINK_SCAN),5_route,$(LINK_BACKEND)) $(call link_results,$(LINK_SCAN))/4_cts.odb $(LINK_CONFIG) -- \
	  $(link_route_slot) $(call link_orfs,$(LINK_SCAN)) $(LINK_BACKEND) do-route

link-scan-final: link-scan-route
	$(call link_stage,$(LINK_SCAN),6_final,$(LINK_BACKEND)) $(call link_results,$(LINK_SCAN))/5_route.odb $(LINK_CONFIG) -- \
	  $(call link_orfs,$(LINK_SCAN)) $(LINK_BACKEND) do-finish do-gds

link-scan: link-scan-final

# noise runs
link_noise_variant = $(LINK_TAG)noise$(1)

define link_noise_rules
link-noise-$(1): link-stitch $(LINK_PLANNER)
	$$(call link_stage,$$(call link_noise_variant,$(1)),3_shuffle) $$(call link_results,$$(LINK_BASE))/3_place.odb $$(LINK_CONFIG) $$(LINK_TOOL) -- \
	  $$(LINK_MAKE) link-noise-$(1)-shuffle
	$$(call link_stage,$$(call link_noise_variant,$(1)),4_cts,$$(LINK_BACKEND)) $$(call link_results,$$(call link_noise_variant,$(1)))/3_place.odb $$(LINK_SDC) $$(LINK_CONFIG) flow/post_cts.tcl flow/macro_hold.tcl -- \
	  $$(call link_orfs,$$(call link_noise_variant,$(1))) $$(LINK_BACKEND) do-cts
	$$(call link_stage,$$(call link_noise_variant,$(1)),5_route,$$(LINK_BACKEND)) $$(call link_results,$$(call link_noise_variant,$(1)))/4_cts.odb $$(LINK_CONFIG) -- \
	  $$(link_route_slot) $$(call link_orfs,$$(call link_noise_variant,$(1))) $$(LINK_BACKEND) do-route
	$$(call link_stage,$$(call link_noise_variant,$(1)),6_final,$$(LINK_BACKEND)) $$(call link_results,$$(call link_noise_variant,$(1)))/5_route.odb $$(LINK_CONFIG) -- \
	  $$(call link_orfs,$$(call link_noise_variant,$(1))) $$(LINK_BACKEND) do-finish do-gds

link-noise-$(1)-shuffle:
	rm -rf $$(call link_results,$$(call link_noise_variant,$(1)))
	mkdir -p $$(call link_results,$$(call link_noise_variant,$(1)))
	cp $$(call link_results,$$(LINK_BASE))/* $$(call link_results,$$(call link_noise_variant,$(1)))/
	mv $$(call link_results,$$(call link_noise_variant,$(1)))/3_place.odb $$(call link_results,$$(call link_noise_variant,$(1)))/3_place_start.odb
	$$(call link_orfs,$$(call link_noise_variant,$(1))) SCAN_SEED=$(1) \
	  RUN_SCRIPT=$$(abspath flow/alnasl_shuffle.tcl) RUN_LOG_NAME_STEM=3_6_shuffle run
endef
# A seed whose back end does not finish is recorded, and the next seed takes its place.
LINK_NOISE_SEEDS ?= 1 2
$(foreach seed,1 2 3 4,$(eval $(call link_noise_rules,$(seed))))

link-noise: $(addprefix link-noise-,$(LINK_NOISE_SEEDS))


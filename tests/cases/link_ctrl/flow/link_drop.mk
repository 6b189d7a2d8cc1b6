# Link controller: the netlist drop from revision A to revision B (included after link_results.mk)
#
#   make link-drop-previous   revision A's chains after the hand edits, traced from the tool's run
#   make link-drop            the drop's start, stock baseline and noise runs, the tool with the
#                             previous chains (routed) and without them (passes 1 and 2 only)

LINK_LANE_TAG      := $(if $(filter 4,$(LINK_LANES)),,lanes$(LINK_LANES)-)
LINK_DROP_PREVIOUS := $(LINK_LANE_TAG)drop-previous
# The reduced block's drop, in CI, has no hand edits.
LINK_HAND_EDITS    ?= $(if $(filter 4,$(LINK_LANES)),$(LINK_CASE)/drop/hand_edits.txt)
LINK_PREVIOUS_DEF  := $(LINK_BUILD)/$(LINK_DROP_PREVIOUS)/trace/scan.def
LINK_SCAN_A        := $(call link_results,$(LINK_LANE_TAG)scan)

.PHONY: link-drop-previous link-drop-previous-run link-drop link-drop-stock link-drop-tool link-drop-fresh

# The hand edits go on the tree stage's database of revision A's tool run; they name flops, and
# flow/hand_edits.tcl makes their change list on that database with the run's pass-2 plan.
LINK_EDITS_PLAN    := $(LINK_BUILD)/$(LINK_LANE_TAG)scan/alnasl/pass2/plan.txt
link-drop-previous: planner
	$(LINK_MAKE) link-scan-cts LINK_REVISION=A
	$(call link_stage,$(LINK_DROP_PREVIOUS),trace) $(LINK_SCAN_A)/4_cts.odb $(LINK_HAND_EDITS) $(LINK_SPEC) \
	  $(LINK_CONFIG) $(LINK_TOOL) flow/alnasl_trace.tcl flow/hand_edits.tcl -- \
	  $(LINK_MAKE) link-drop-previous-run

link-drop-previous-run:
	rm -rf $(call link_results,$(LINK_DROP_PREVIOUS)) $(LINK_BUILD)/$(LINK_DROP_PREVIOUS)/trace
	mkdir -p $(call link_results,$(LINK_DROP_PREVIOUS))
	cp $(LINK_SCAN_A)/4_cts.odb $(LINK_SCAN_A)/4_cts.sdc $(call link_results,$(LINK_DROP_PREVIOUS))/
	$(call link_orfs,$(LINK_DROP_PREVIOUS)) SCAN_SPEC=$(abspath $(LINK_SPEC)) SCAN_HAND_EDITS=$(if $(LINK_HAND_EDITS),$(abspath $(LINK_HAND_EDITS))) SCAN_EDITS_PLAN=$(LINK_EDITS_PLAN) \
	  SCAN_OUT=$(LINK_BUILD)/$(LINK_DROP_PREVIOUS)/trace RUN_SCRIPT=$(abspath flow/alnasl_trace.tcl) RUN_LOG_NAME_STEM=4_9_trace run
	test -s $(LINK_PREVIOUS_DEF)

# revision B
link-drop-stock: planner
	$(LINK_MAKE) -j3 link-baseline link-noise LINK_REVISION=B

link-drop-tool: link-drop-previous
	$(LINK_MAKE) link-scan LINK_REVISION=B LINK_PREVIOUS=$(LINK_PREVIOUS_DEF)

# The fresh restitch of the same start shows what a restitch keeps by chance.
link-drop-fresh: planner
	$(LINK_MAKE) link-scan-cts LINK_REVISION=B LINK_SCAN_NAME=fresh

link-drop: planner
	$(LINK_MAKE) -j3 link-drop-stock link-drop-tool link-drop-fresh
	$(LINK_MAKE) link-verdicts LINK_REVISION=B

# CI: the reduced block's drop, revision B against revision A's chains, through passes 1 and 2
# and the shift checker with its count check
.PHONY: link-drop-reduced-test
link-drop-reduced-test: planner
	$(LINK_MAKE) link-drop-previous LINK_LANES=1 LINK_CORES=$(TEST_CORES)
	$(LINK_MAKE) link-start LINK_LANES=1 LINK_REVISION=B LINK_CORES=$(TEST_CORES)
	$(LINK_MAKE) link-scan-cts LINK_LANES=1 LINK_REVISION=B LINK_CORES=$(TEST_CORES) \
	  LINK_PREVIOUS=$(LINK_BUILD)/lanes1-drop-previous/trace/scan.def
	tests/cases/link_ctrl/flow/shift_check.sh lanes1-revB-scan
	tests/cases/link_ctrl/flow/drop_check.sh lanes1-revB-scan

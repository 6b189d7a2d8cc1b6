# Link controller: alnasl-scan's change lists replayed on the full block (included after link_scan.mk)
#
#   make link-replay    after make link-scan: each pass's change list on the pass's input, compared
#                       with the pass's output, under build/link_ctrl/<variant>/replay

LINK_REPLAY_OUT ?= $(LINK_BUILD)/$(LINK_SCAN)/replay
.PHONY: link-replay
link-replay:
	$(call alnasl_replay_pair,$(LINK_BUILD)/$(LINK_SCAN),$(call link_results,$(LINK_SCAN))/3_place_start.odb,$(call link_results,$(LINK_SCAN))/3_place.odb,$(LINK_REPLAY_OUT))

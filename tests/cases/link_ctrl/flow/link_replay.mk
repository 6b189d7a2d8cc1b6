# Link controller: alnasl-scan's change lists replayed on the full block (included after link_scan.mk)
#
#   make link-replay    after make link-scan: each pass's change list on the pass's input, compared
#                       with the pass's output, under build/link_ctrl/<variant>/replay

LINK_REPLAY_OUT ?= $(LINK_BUILD)/$(LINK_SCAN)/replay
link_replay_scan = $(LINK_BUILD)/$(LINK_SCAN)/alnasl

.PHONY: link-replay
link-replay:
	rm -rf $(LINK_REPLAY_OUT)
	mkdir -p $(LINK_REPLAY_OUT)
	echo "# change lists of $(LINK_BUILD)/$(LINK_SCAN) replayed on each pass's input" > $(LINK_REPLAY_OUT)/summary.txt
	status=0; \
	flow/alnasl_replay.sh pass1 $(call link_results,$(LINK_SCAN))/3_place_start.odb $(link_replay_scan)/pass1/changes.tcl \
	  $(call link_results,$(LINK_SCAN))/3_place.odb $(LINK_REPLAY_OUT) || status=1; \
	flow/alnasl_replay.sh pass2 $(link_replay_scan)/pass2_start.odb $(link_replay_scan)/pass2/changes.tcl \
	  $(link_replay_scan)/pass2_end.odb $(LINK_REPLAY_OUT) || status=1; \
	exit $$status

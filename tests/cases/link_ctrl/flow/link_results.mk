# Link controller: sign-off, shift checker and scan metrics of the routed runs (included after link_scan.mk)
#
#   make link-results              every routed run of make full
#   make link-signoff-VARIANT      sign-off of one routed run, both parts whatever the first says
#   make link-verdicts             replay, link-results, then build/link_ctrl/verdicts.md, the table of
#                                  verdicts and bars (make link-verdicts LINK_REVISION=B for the drop)

LINK_SIGNOFF_OUT := $(abspath build/signoff)
LINK_NOISE_RUNS  := $(foreach seed,$(LINK_NOISE_SEEDS),$(call link_noise_variant,$(seed)))

.PHONY: link-results link-results-checks link-verdicts

link-signoff-%:
	$(call signoff_parts,signoff/link_ctrl.toml,$*,$(LINK_SIGNOFF_OUT)/$*,3,-D start=$(LINK_START))

# The stock chains are checked against the stock SCANDEF, and most of them fail to shift.
link_shift_check = $(call shift_check_kept,$(LINK_CASE)/flow/shift_check.sh,$(1),$(2),$(LINK_BUILD))

link-results-checks:
	$(call link_shift_check,$(LINK_SCAN))
	$(foreach run,$(LINK_BASE) $(LINK_NOISE_RUNS),$(call link_shift_check,$(run),$(call link_results,$(run))/3_stitch.scandef) &&) true
	tests/cases/link_ctrl/flow/scan_metrics.sh $(LINK_SCAN) $(LINK_BUILD)/$(LINK_SCAN)/alnasl/pass1/changes.tcl \
	  $(LINK_BUILD)/$(LINK_SCAN)/alnasl/pass2/changes.tcl
	tests/cases/link_ctrl/flow/scan_metrics.sh $(LINK_BASE)
	$(foreach run,$(LINK_NOISE_RUNS),tests/cases/link_ctrl/flow/scan_metrics.sh $(run) &&) true

# Sign-off verdicts are results to record, so every run is judged even when one fails.
link-results:
	$(LINK_MAKE) -k -j4 link-results-checks $(addprefix link-signoff-,$(LINK_SCAN) $(LINK_BASE) $(LINK_NOISE_RUNS))

# A replay that differs is a result like the others, so the checks run after it and the verdicts
# judge it. The script's exit status is the target's: 1 for a bar that the README gives as met and
# is missed, or a failure that the run's row does not list, 2 for a result that could not be read.
LINK_EXPECTED := $(LINK_CASE)/flow/expected$(if $(LINK_TAG),_$(LINK_TAG:-=)).tsv

link-verdicts:
	-$(LINK_MAKE) link-replay
	$(LINK_MAKE) link-results
	tools/verdicts.py link_ctrl --expected $(LINK_EXPECTED) --out $(LINK_BUILD)/$(LINK_TAG)verdicts.md

# Link controller: sign-off, shift checker and scan metrics of the routed runs (included after link_scan.mk)
#
#   make link-results              every routed run of make full
#   make link-signoff-VARIANT      sign-off of one routed run, in two parts

LINK_SIGNOFF_OUT := $(abspath build/signoff)
LINK_NOISE_RUNS  := $(foreach seed,$(LINK_NOISE_SEEDS),$(call link_noise_variant,$(seed)))

.PHONY: link-results link-results-checks

link-signoff-%:
	signoff run signoff/link_ctrl.toml -D variant=$* --only timing --out $(LINK_SIGNOFF_OUT)/$*-timing -j 3
	signoff run signoff/link_ctrl.toml -D variant=$* --only placement,routing,equiv,structure,crossings \
	  --out $(LINK_SIGNOFF_OUT)/$*-other -j 3

# The stock chains are checked against the stock SCANDEF. Most of them fail to shift, which the
# checker reports with exit status 1; a check that cannot run exits 2 and stops the target.
link-results-checks:
	tests/cases/link_ctrl/flow/shift_check.sh $(LINK_SCAN) 6_final
	tests/cases/link_ctrl/flow/shift_check.sh $(LINK_BASE) 6_final \
	  $(call link_results,$(LINK_BASE))/3_stitch.scandef || [ $$? -eq 1 ]
	tests/cases/link_ctrl/flow/scan_metrics.sh $(LINK_SCAN) $(LINK_BUILD)/$(LINK_SCAN)/alnasl/pass1/changes.tcl \
	  $(LINK_BUILD)/$(LINK_SCAN)/alnasl/pass2/changes.tcl
	tests/cases/link_ctrl/flow/scan_metrics.sh $(LINK_BASE)
	$(foreach run,$(LINK_NOISE_RUNS),tests/cases/link_ctrl/flow/scan_metrics.sh $(run) &&) true

# Sign-off verdicts are results to record, so every run is judged even when one fails.
link-results:
	$(LINK_MAKE) -k -j4 link-results-checks $(addprefix link-signoff-,$(LINK_SCAN) $(LINK_BASE) $(LINK_NOISE_RUNS))

# alnasl-scan: build, tests and full-size runs

SHELL := /bin/bash
.DEFAULT_GOAL := test
export FLOW_HOME ?= /opt/orfs/flow

PLANNER := build/planner/alnasl-plan

.PHONY: test planner planner-test openroad-test small-test errors-test shiftcheck-test metrics-test
.PHONY: link-lint link-bench link-reduced-test constraints-test faults model full

# planner
planner:
	cmake -S . -B build/planner -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build build/planner -j8

planner-test: planner
	ctest --test-dir build/planner -j8 --timeout 60 --output-on-failure

# OpenROAD side, on hand-written netlists
openroad-test: planner
	tests/openroad/run_all.sh

# small placed cases: the tool end to end, then the shift checker
small-test: planner
	tests/cases/small/scan_flow.sh mixed chains
	tests/cases/small/scan_flow.sh mixed chains_restricted
	tests/cases/small/scan_flow.sh plain chains
	tests/cases/small/shift_check.sh mixed chains 4 "clk_a clk_b clk_c" 1.01
	tests/cases/small/shift_check.sh mixed chains_restricted 4 "clk_a clk_b clk_c"
	tests/cases/small/shift_check.sh plain chains 2 clk 1.01

errors-test: planner
	tests/cases/errors/run.sh

shiftcheck-test:
	tests/shiftcheck/run.sh

metrics-test:
	tests/metrics/run.sh

# link controller: lint, bench, and the reduced configuration end to end
link-lint:
	$(MAKE) -f tests/cases/link_ctrl/tb/Makefile lint LANES=1
	$(MAKE) -f tests/cases/link_ctrl/tb/Makefile elaborate LANES=1

LINK_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("tests/cases/link_ctrl/design.json"))["bench"]["plusargs"]))')

link-bench:
	$(MAKE) -f tests/cases/link_ctrl/tb/Makefile run LANES=1 RUNS="$(LINK_RUNS)"

link-reduced-test: planner
	$(MAKE) link-scan-cts LINK_LANES=1 LINK_CORES=8
	tests/cases/link_ctrl/flow/shift_check.sh lanes1-scan

# constraints of the link controller, early sign-off on the reduced block after pass 1
constraints-test: planner
	$(MAKE) link-scan-pass1 LINK_LANES=1 LINK_CORES=8
	signoff run signoff/link_ctrl.toml -D variant=lanes1-scan --early build/link_ctrl/lanes1-scan/results/asap7/link_ctrl/base/3_place.odb

# planted faults, each caught by its check
faults:
	tclsh tests/faults/run.tcl

test: planner-test openroad-test errors-test small-test shiftcheck-test metrics-test link-lint link-bench link-reduced-test constraints-test faults

# replay protocol model, outside CI
model:
	$(MAKE) -C tests/cases/link_ctrl/model

# every full-size result from a clean checkout, outside CI; the back ends run side by side and
# share three detailed-route slots
full: planner
	$(MAKE) -j5 link-baseline link-stitch-mixed link-scan link-noise
	$(MAKE) link-replay
	$(MAKE) link-results

include tests/cases/link_ctrl/flow/link_ctrl.mk
include tests/cases/link_ctrl/flow/link_scan.mk
include tests/cases/link_ctrl/flow/link_replay.mk
include tests/cases/link_ctrl/flow/link_results.mk
include tests/cases/aes_gcm/flow/aes_gcm.mk

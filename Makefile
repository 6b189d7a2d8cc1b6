# alnasl-scan: build, tests and full-size runs

SHELL := /bin/bash
.DEFAULT_GOAL := test
export FLOW_HOME ?= /opt/orfs/flow

PLANNER := build/planner/alnasl-plan

# OpenROAD, Verilator and sign-off threads of each test; CI lowers it to run the parts side by side
TEST_CORES ?= 4

.PHONY: test planner planner-test openroad-test small-test errors-test shiftcheck-test metrics-test
.PHONY: link-lint link-bench link-reduced-start link-reduced-pass1 link-reduced-test constraints-test faults model full

# planner
# Under make -j the build takes its jobs from make's own pool, so parts side by side share them.
PLANNER_JOBS = $(if $(findstring jobserver,$(MAKEFLAGS)),,-j8)

planner:
	cmake -S . -B build/planner -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build build/planner $(PLANNER_JOBS)

planner-test: planner
	ctest --test-dir build/planner -j8 --timeout 60 --output-on-failure

# OpenROAD side, on hand-written netlists
openroad-test: planner
	tests/openroad/run_all.sh

# small placed cases: the tool end to end, then the shift checker
small-test errors-test metrics-test: export NUM_CORES = $(TEST_CORES)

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

# netlist drop on the small placed cases, then the shift checker's count check of -report
.PHONY: drop-test
drop-test: export NUM_CORES = $(TEST_CORES)
drop-test: planner
	status=0; tests/cases/drop/run.sh || status=1; \
	tests/shiftcheck/run.sh -out build/drop/shiftcheck 'count_*' || status=1; exit $$status

.PHONY: verdicts-test
verdicts-test:
	tests/cases/verdicts/run.py

# The metrics script runs ORFS's stage goals, which must run in order, so it gets no share of -j.
metrics-test:
	MAKEFLAGS= tests/metrics/run.sh

# link controller: lint, bench, and the reduced configuration end to end
link-lint:
	$(MAKE) -f tests/cases/link_ctrl/tb/Makefile lint LANES=1
	$(MAKE) -f tests/cases/link_ctrl/tb/Makefile elaborate LANES=1

LINK_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("tests/cases/link_ctrl/design.json"))["bench"]["plusargs"]))')

# The error pair runs go on revision B as well, whose receive input stage moves the crossing
link-bench:
	status=0; \
	$(MAKE) -f tests/cases/link_ctrl/tb/Makefile run LANES=1 RUNS="$(LINK_RUNS)" CORES=$(TEST_CORES) || status=1; \
	$(MAKE) -f tests/cases/link_ctrl/tb/Makefile pairs LANES=1 CORES=$(TEST_CORES) || status=1; \
	$(MAKE) -f tests/cases/link_ctrl/tb/Makefile pairs LANES=1 LINK_REVISION=B CORES=$(TEST_CORES) || status=1; \
	exit $$status

# The reduced block through pass 1 is built once for the two tests below.
link-reduced-start:
	$(MAKE) link-start LINK_LANES=1 LINK_CORES=$(TEST_CORES)

link-reduced-pass1: planner link-reduced-start
	$(MAKE) link-scan-pass1 LINK_LANES=1 LINK_CORES=$(TEST_CORES)

link-reduced-test: link-reduced-pass1
	$(MAKE) link-scan-cts LINK_LANES=1 LINK_CORES=$(TEST_CORES)
	tests/cases/link_ctrl/flow/shift_check.sh lanes1-scan

# constraints of the link controller, early sign-off on the reduced block after pass 1
constraints-test: link-reduced-pass1
	signoff run signoff/link_ctrl.toml -j $(TEST_CORES) -D variant=lanes1-scan -D start=lanes1-start --early build/link_ctrl/lanes1-scan/results/asap7/link_ctrl/base/3_place.odb

# planted faults, each caught by its check in its own copy under build/faults
FAULT_IDS := $(shell awk -F'\t' '!/^\#/ && NF { print $$1 }' tests/faults/table.tsv)
FAULT_RUNS := $(addprefix fault-,$(FAULT_IDS))
.PHONY: $(FAULT_RUNS)

faults: $(FAULT_RUNS)
	@test -n "$(FAULT_IDS)" || { echo "faults: no rows in tests/faults/table.tsv" >&2; exit 1; }

$(FAULT_RUNS): fault-%:
	@tclsh tests/faults/run.tcl $* || { tail -n 40 build/faults/$*.build.log build/faults/$*.log 2>/dev/null; exit 1; }

# CI's test command. Every part runs in a sub-make of its own, side by side under make -j, with
# its log in build/test. A failed part is named and the end of its log printed. Parts are listed
# longest first, because make starts them in this order as jobs come free.
TEST_PARTS := planner link-reduced-start link-reduced-pass1 link-reduced-test link-drop-reduced-test $(FAULT_RUNS) metrics-test \
  openroad-test small-test drop-test errors-test constraints-test planner-test shiftcheck-test aes-synth-reduced \
  aes-bench link-lint link-bench aes-lint verdicts-test
TEST_RUNS := $(addprefix test-,$(TEST_PARTS))
TEST_LOGS := build/test
TEST_TAIL ?= 100
.PHONY: $(TEST_RUNS)

test: $(TEST_RUNS)
	@test -n "$(FAULT_IDS)" || { echo "test: no rows in tests/faults/table.tsv" >&2; exit 1; }
	@echo "test: all $(words $(TEST_PARTS)) parts passed"

test-planner-test test-openroad-test test-errors-test test-small-test: test-planner
test-drop-test: test-planner
test-link-reduced-pass1: test-planner test-link-reduced-start
test-link-reduced-test test-constraints-test: test-link-reduced-pass1
test-link-drop-reduced-test: test-link-reduced-test
test-link-bench: test-link-lint
test-aes-bench: test-aes-lint

# Shared parts are made once above, and -o keeps a sub-make from making them again beside the
# parts that read them.
TEST_SHARED := planner link-reduced-start link-reduced-pass1

$(TEST_RUNS): test-%:
	@mkdir -p $(TEST_LOGS); start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(addprefix -o ,$(filter-out $*,$(TEST_SHARED))) $* > $(TEST_LOGS)/$*.log 2>&1; then \
	  echo "test: $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "test: $* FAILED after $$(( $$(date +%s) - start )) s; end of $(TEST_LOGS)/$*.log:"; \
	  tail -n $(TEST_TAIL) $(TEST_LOGS)/$*.log | sed 's/^/$*| /'; \
	  exit 1; \
	fi

# replay protocol model, outside CI
model:
	$(MAKE) -C tests/cases/link_ctrl/model

# every full-size result from a clean checkout, outside CI; the back ends run side by side and
# share three detailed-route slots, and link-verdicts then replays, checks and judges every run
full: planner
	$(MAKE) -j5 link-baseline link-stitch-mixed link-scan link-noise
	$(MAKE) link-verdicts

# Both passes' change lists of one tool run, each replayed on its pass's input and compared with its
# output: $(call alnasl_replay_pair,RUN DIR,PASS 1 INPUT,PASS 1 OUTPUT,OUT DIR), where RUN DIR holds
# the tool's alnasl/ folder
define alnasl_replay_pair
rm -rf $(4)
mkdir -p $(4)
echo "# change lists of $(1) replayed on each pass's input" > $(4)/summary.txt
status=0; \
flow/alnasl_replay.sh pass1 $(2) $(1)/alnasl/pass1/changes.tcl $(3) $(4) || status=1; \
flow/alnasl_replay.sh pass2 $(1)/alnasl/pass2_start.odb $(1)/alnasl/pass2/changes.tcl $(1)/alnasl/pass2_end.odb $(4) \
  || status=1; \
exit $$status
endef

# Both parts of sign-off of one routed run: $(call signoff_parts,CONFIG,VARIANT,OUT PREFIX,JOBS,DEFINES).
# A failed check (exit 1) is a result for the verdicts, so the second part runs whatever the first
# says; a run that cannot start (exit 2) stops the target.
define signoff_parts
signoff run $(1) -D variant=$(2) $(5) --only timing --out $(3)-timing -j $(4) || [ $$? -eq 1 ]
signoff run $(1) -D variant=$(2) $(5) --only placement,routing,equiv,structure,crossings --out $(3)-other \
  -j $(4) || [ $$? -eq 1 ]
endef

# The shift checker on one routed run, its output kept for the verdicts in the run's
# shiftcheck_6_final/shiftcheck.txt: $(call shift_check_kept,SCRIPT,VARIANT,SCANDEF,BLOCK BUILD DIR).
# Failing chains (exit 1) are a result; a checker that cannot run (exit 2) stops the target.
shift_check_kept = mkdir -p $(4)/$(2)/shiftcheck_6_final && { set -o pipefail; $(1) $(2) 6_final $(3) \
  | tee $(4)/$(2)/shiftcheck_6_final/shiftcheck.txt || [ $$? -eq 1 ]; }

include tests/cases/link_ctrl/flow/link_ctrl.mk
include tests/cases/link_ctrl/flow/link_scan.mk
include tests/cases/link_ctrl/flow/link_replay.mk
include tests/cases/link_ctrl/flow/link_results.mk
include tests/cases/link_ctrl/flow/link_drop.mk
include tests/cases/aes_gcm/flow/aes_gcm.mk

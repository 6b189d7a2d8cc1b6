# Replay protocol model check

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../../..)
MODEL_DIR := $(ROOT)/tests/cases/link_ctrl/model
BUILD ?= $(ROOT)/build/model
THREADS ?= 4
LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS_MODEL := -O2 -mcx16 -pthread

.PHONY: all check faults clean
all: check

$(BUILD)/replay.c: $(MODEL_DIR)/replay.m
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "error: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/replay: $(BUILD)/replay.c
	$(CC) $(CFLAGS_MODEL) -o $@ $<

# The verifier exits non-zero on an error; a pass also needs its closing summary.
check: $(BUILD)/replay
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/replay > $(BUILD)/replay.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(BUILD)/replay.log | tail -1; \
	echo "wall time $$((end - start)) s, limit $(LIMIT) s"; \
	if [ $$status -eq 124 ]; then echo "FAIL: model check passed the time limit"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -A2 'error trace for' $(BUILD)/replay.log; echo "FAIL: model check found an error (see $(BUILD)/replay.log)"; exit 1; fi; \
	if ! grep -q 'No error found' $(BUILD)/replay.log || ! grep -qE 'states, .* rules fired' $(BUILD)/replay.log; then \
	  echo "FAIL: model check did not report completion"; exit 1; fi; \
	echo "PASS: replay model"

# Each planted fault must make the check fail.
faults:
	python3 $(MODEL_DIR)/faults.py $(MODEL_DIR)/replay.m $(BUILD)/faults

clean:
	rm -rf $(BUILD)

# AES-GCM engine testbench, lint and slang elaboration

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../../..)
CASE := $(ROOT)/tests/cases/aes_gcm
CONFIG ?= reduced
# round stages, columns per cycle, GHASH digit bits, FIFO depth (log2); full is the RTL's default,
# and ring takes blocks out of a middle stage of a three-stage ring
PARAMS_reduced := 1 1 4 1
PARAMS_ring := 3 2 8 2
PARAMS_full := 2 1 8 1
PARAMS := $(PARAMS_$(CONFIG))
DEFINES := -DAES_GCM_ROUND_STAGES=$(word 1,$(PARAMS)) -DAES_GCM_ROUND_COLUMNS=$(word 2,$(PARAMS)) \
  -DAES_GCM_GHASH_DIGIT=$(word 3,$(PARAMS)) -DAES_GCM_FIFO_DEPTH_LOG2=$(word 4,$(PARAMS))
BUILD := $(ROOT)/build/aes_gcm_tb/$(CONFIG)
RTL := $(addprefix $(ROOT)/,$(shell cat $(CASE)/rtl/files.f))
BENCH := $(CASE)/tb/aes_gcm_model.sv $(CASE)/tb/aes_gcm_tb.sv
VECTORS := $(ROOT)/tests/fixtures/aes_gcm/gcm_vectors.txt
RUNS ?= +test=random
CORES ?= 4

.PHONY: bench run flipped lint elaborate clean

ifeq ($(PARAMS),)
$(error CONFIG must be reduced, ring or full)
endif

bench: $(BUILD)/obj/Vaes_gcm_tb

$(BUILD)/obj/Vaes_gcm_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(CORES) -Wno-fatal -Wno-lint -Wno-style $(DEFINES) \
	  --timescale 1ns/1ps --top-module aes_gcm_tb \
	  --Mdir $(BUILD)/obj -o Vaes_gcm_tb $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)

# Every run's last line must be BENCH PASS
run: bench
	@status=0; for args in $(RUNS); do \
	  args=$$(echo $$args | tr ',' ' '); \
	  $(BUILD)/obj/Vaes_gcm_tb +verilator+quiet +vectors=$(VECTORS) $$args > $(BUILD)/run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BUILD)/run.log | tail -1); echo "$$args: $$last"; \
	  grep '^- rate ' $(BUILD)/run.log | sed 's/^/  /'; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BUILD)/run.log; then tail -5 $(BUILD)/run.log; status=1; fi; \
	done; exit $$status

# The vectors run on a copy of the published cases with one tag bit flipped must fail
flipped: bench
	sed '0,/^tag \(.\)/s//tag 8/' $(VECTORS) > $(BUILD)/gcm_vectors_flipped.txt
	! cmp -s $(VECTORS) $(BUILD)/gcm_vectors_flipped.txt
	$(BUILD)/obj/Vaes_gcm_tb +verilator+quiet +test=vectors +vectors=$(BUILD)/gcm_vectors_flipped.txt > $(BUILD)/flipped.log 2>&1; \
	  if grep -q "BENCH FAIL" $(BUILD)/flipped.log; then echo "flipped tag: $$(grep 'BENCH FAIL' $(BUILD)/flipped.log), as it must"; \
	  else echo "the vectors run passed a flipped tag"; exit 1; fi

# Waivers, each with its reason, are in lint.vlt
lint:
	verilator --lint-only -Wall $(DEFINES) --top-module aes_gcm $(CASE)/tb/lint.vlt $(RTL)

# The flow reads the RTL with Yosys's slang frontend, whose limits differ from Verilator's
elaborate:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/elaborate.log -p "read_slang $(DEFINES) $(RTL) --top aes_gcm; hierarchy -check -top aes_gcm"

clean:
	rm -rf $(BUILD)

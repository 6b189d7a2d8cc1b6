# Link controller testbench, unit bench, lint and slang elaboration

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../../..)
CASE := $(ROOT)/tests/cases/link_ctrl
LANES ?= 1
include $(CASE)/flow/revisions.mk
BUILD := $(ROOT)/build/link_ctrl_tb/lanes$(LANES)$(if $(filter A,$(LINK_REVISION)),,-rev$(LINK_REVISION))
# parameter pairs as Verilator -G options
REVISION_G := $(shell set -- $(LINK_PARAMS); while [ $$# -gt 1 ]; do printf -- '-G%s=%s ' $$1 $$2; shift 2; done)
RTL := $(addprefix $(ROOT)/,$(shell cat $(CASE)/rtl/files.f))
BENCH := $(CASE)/tb/link_ctrl_tb.sv
RUNS ?= +test=basic
CORES ?= 4

# Protocol errors on adjacent beats with the link just slower than half the core clock, at the
# run's own clocks and then with clk_rx 2% slower than half the core clock, another phase and a
# slower clk_tx. Sign-off's bench check takes at most 12 runs, so these stay out of design.json.
PAIR_RUNS := +test=error_pairs \
  +test=error_pairs,+period_ns=1.8,+tx_period_ns=3.69,+rx_period_ns=3.672,+rx_offset_ns=1.1,+seed=2

# The kit's SRAM model ORs each write into the old word; the copy under build/ writes plainly.
RAM_MODEL := $(BUILD)/fakeram7_256x32.v

.PHONY: bench run pairs fec lint elaborate clean

bench: $(BUILD)/obj/Vlink_ctrl_tb

$(RAM_MODEL): $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v
	mkdir -p $(BUILD)
	sed -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' -e '/\$$display/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BUILD)/obj/Vlink_ctrl_tb: $(RTL) $(BENCH) $(RAM_MODEL) $(CASE)/flow/revisions.mk
	verilator --binary --timing -j $(CORES) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps -DLINK_CTRL_LANES=$(LANES) $(REVISION_G) --top-module link_ctrl_tb \
	  --Mdir $(BUILD)/obj -o Vlink_ctrl_tb $(RAM_MODEL) $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)

# Every run's last line must be BENCH PASS
run: bench
	@status=0; for args in $(RUNS); do \
	  args=$$(echo $$args | tr ',' ' '); \
	  $(BUILD)/obj/Vlink_ctrl_tb +verilator+quiet $$args > $(BUILD)/run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BUILD)/run.log | tail -1); echo "$$args: $$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BUILD)/run.log; then tail -5 $(BUILD)/run.log; status=1; fi; \
	done; exit $$status

pairs: RUNS = $(PAIR_RUNS)
pairs: run

# Unit bench of the BCH decoder
fec: $(BUILD)/fec/Vlink_fec_tb
	$(BUILD)/fec/Vlink_fec_tb +verilator+quiet > $(BUILD)/fec.log 2>&1; tail -2 $(BUILD)/fec.log; \
	  [ "$$(grep -v '^- ' $(BUILD)/fec.log | tail -1)" = "BENCH PASS" ]

$(BUILD)/fec/Vlink_fec_tb: $(RTL) $(CASE)/tb/link_fec_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(CORES) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module link_fec_tb \
	  --Mdir $(BUILD)/fec -o Vlink_fec_tb $(ROOT)/tests/cases/link_ctrl/rtl/link_ctrl_pkg.sv \
	  $(ROOT)/tests/cases/link_ctrl/rtl/link_fec_decoder.sv $(CASE)/tb/link_fec_tb.sv > $(BUILD)/fec_build.log 2>&1 \
	  || (tail -30 $(BUILD)/fec_build.log; exit 1)

# Waivers, each with its reason, are in lint.vlt
lint:
	verilator --lint-only -Wall -DLINK_CTRL_LANES=$(LANES) $(REVISION_G) --top-module link_ctrl $(CASE)/tb/lint.vlt \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v $(RTL)

# The flow reads the RTL with Yosys's slang frontend, whose limits differ from Verilator's
elaborate:
	mkdir -p $(BUILD)
	printf '(* blackbox *)\nmodule fakeram7_256x32(output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);\nendmodule\n' > $(BUILD)/fakeram_stub.v
	yosys -q -l $(BUILD)/elaborate.log -p "read_verilog $(BUILD)/fakeram_stub.v; read_slang -D LINK_CTRL_LANES=$(LANES) $(RTL) --top link_ctrl; hierarchy -check -top link_ctrl"

clean:
	rm -rf $(BUILD)

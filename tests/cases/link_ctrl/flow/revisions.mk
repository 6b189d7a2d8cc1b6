# Revisions of the link controller as top-level parameter sets (block specification, Revisions)
LINK_REVISION ?= A
LINK_PARAMS_A :=
LINK_PARAMS_B := OUTPUT_LOG2 1 TX_OUTPUT_STAGE 1 RX_INPUT_STAGE 1
LINK_PARAMS   := $(LINK_PARAMS_$(LINK_REVISION))

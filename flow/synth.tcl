# Yosys synthesis: the stock ORFS script, with clock gates inferred ahead of flop mapping

# The stock script has no hook between fine mapping and dfflibmap. A command defined before
# 'yosys -import' is kept by the import, so this one runs clockgate just before the flops are mapped.
proc dfflibmap { args } {
  yosys clockgate {*}$::env(CLOCK_GATE_ARGS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
